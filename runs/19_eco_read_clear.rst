ECO of Release 1.1: read-and-clear counters and ID 4B530002
===========================================================

Release 1.1 adds a read-and-clear page at 20 to 2F and reads ID 4B530002
(interface specification, section Registers). It is made as an ECO on the
routed database of Release 1.0, whose RTL and scripts stay as they are. The
RTL, model and bench changes are patches in ``eco/``, which ``make`` applies
to a copy under ``build/eco1/src``. The figures below come from sign-off
run 6 (see the last section), whose ECO layout is the same, byte for byte,
as that of the development runs of a8a59da to c9547f5.

The netlist patch
-----------------

``scripts/eco_patch.py`` reads the routed netlist of Release 1.0 and finds
the nets that the change names by their logic function. Every net gets a
1,024-bit signature from random values on the register outputs, ports and
macro outputs, and each target is the net whose signature equals the
function that the RTL gives it. Two nets carry the whole change:

- the counter page decode (``_01819_``, NAND3, the inverse of "address bits
  6 to 4 are 001"), which selects the counter multiplexer for ``spi_rdata``
  and, with the address's low bits, each counter's clear. It now also holds
  for a read of 20 to 2F.
- the register write strobe (``_01815_``, NAND2, the inverse of "request and
  not read"), which fires every write decode. It now also fires for a read
  of 20 to 2F. The write decodes of the other registers reject that address,
  and the counters' clear decodes take it through the changed page decode.

A new gate is put at the root of each net's buffer tree, so every counter's
clear term and clock gate enable, and all 32 bits of the read multiplexer,
see the change through the wiring that they had. The ID needs bit 0 of
``spi_rdata`` cleared and bit 1 set at a read of address 00, which two gates
ahead of the two registers' D pins do. The script checks the patched nets
on the same signatures before it writes the patch.

============================== ===== ==================================================
cell                           count use
============================== ===== ==================================================
sg13g2_nand4_1                 1     read of 20 to 2F
sg13g2_and2_1                  2     counter page decode, write strobe
sg13g2_nand2b_1                1     request of a read of 20 to 2F
sg13g2_nor4_1, sg13g2_nor3_1   2     address 00
sg13g2_and3_1                  1     read of address 00
sg13g2_nor2b_1, sg13g2_or2_1   2     ``spi_rdata`` bits 0 and 1
total                          9
============================== ===== ==================================================

The patch taps 16 nets of Release 1.0 (the command bits 32 to 39 of the SPI
command register, the request, the register read strobe, two inverted
command bits, the two roots and the two D nets) and adds 9.

Placement and routing
---------------------

``flow/eco/route_patch.tcl`` applies the patch to a copy of
``6_final.odb``. Each new cell aims at the middle of the pins that it
connects. The filler cells within 12 um and three rows of each aim are taken
out (522), every other cell is locked, and detailed placement puts the new
cells into that room, 1.2 to 5.4 um from their aims. The filler step then
puts 498 fillers back, at their old places and under their old names, so
the layout has 24 filler cells fewer. The touched nets' wires are destroyed,
global routing runs incrementally and detailed routing connects them::

    eco: 9 new cells, 25 nets touched
    eco: 522 filler cells taken out
    eco: 0 start cells moved
    Number of violations = 10.   (first iteration)
    Number of violations = 0.
    Found 0 net violations.      (antennas)

The stage takes 19 s, the final report one minute and the fill of the GDS
26 minutes. The router also rewired six neighbouring nets while it connected
the new pins (``net2741``, ``u_core.u_spi.cmd[2]``, bits 16, 28 and 30 of
counter 11 and bit 31 of counter 15), so 31 nets differ from Release 1.0's
DEF (``scripts/def_nets.py``).

Sign-off of the ECO
-------------------

``signoff/kwango_eco1.toml`` includes the same locked limits, names the
patched copy's design and bench, and reads the resynthesized patched RTL as
``files.synth``. Its ``[frozen]`` table starts from the routed DEF of
Release 1.0 and keeps ports, pins, pin order, outline, placement, the clock
tree and TopMetal2, with no exception. Its own goals bound the ECO's size.

=================== ====== ============================================
figure              value  goal
=================== ====== ============================================
cells_moved         0      0
cells_added         9      at most 12 (9, and a third for antenna diodes)
cells_removed       0      0 (filler cells are not counted)
cells_resized       0      \-
nets_rerouted       31     at most 40 (25, and three fifths for the
                           neighbours that the router moves)
=================== ====== ============================================

The frozen check passed with 0 changes in each kept kind. The equivalence
check proved the ECO's netlist against the patched RTL's synthesis::

    pass registers: 7823 of 7823 registers' next states proved equal to the synthesised netlist
    pass macros: 2540 of 2540 macro inputs proved equal to the synthesised netlist

and the rtl check passed against the patched RTL. The first ECO layout
failed both checks before they began: a new cell and a new net had the same
name (``eco1_id_high_zero``), which the command's netlist reader refuses.
New nets are now named ``eco1_net_*``.

Timing against Release 1.0
--------------------------

``scripts/eco_timing.py`` compares the setup and hold slack of every
endpoint in the ECO's sign-off timing tables with those of Release 1.0 (run
5, the same routed database), in both modes at the slow and fast corners.
The new cells reach 686 endpoints (``spi_rdata``, the counters, the table
and soft reset registers through the write strobe). The changed nets reach
29 more, the scan inputs and ``ack_due`` behind the tapped command bits and
request. Every other endpoint must stay within 20 ps.

===== ====== ================= ================= ======================= ========================
mode  corner worst setup (ns)  worst hold (ns)   largest loss, fan-out   largest change, others
===== ====== ================= ================= ======================= ========================
func  slow   -0.263 / -0.263   +0.206 / +0.206   0.249 ns, spi_rdata[0]  0.018 ns
func  fast   +2.539 / +2.539   +0.038 / +0.038   0.089 ns, spi_rdata[1]  0.005 ns
shift slow   +5.699 / +5.699   +0.206 / +0.206   0.249 ns, spi_rdata[0]  0.018 ns
shift fast   +8.066 / +8.066   +0.038 / +0.038   0.089 ns, spi_rdata[1]  0.005 ns
===== ====== ================= ================= ======================= ========================

Worst slacks are before / after, over all endpoints. The worst setup stays
the ``cb_clav`` output and the worst hold the scan path of the payload
store, neither near the patch. In the fan-out, the ID bits lost most,
through their new gate ahead of the D pin, and kept over 4.9 ns. Behind the
changed nets, ``u_core.u_spi.cmd[34]``'s scan input lost 0.074 ns (48.8 ns
left) and ``ack_due`` 0.066 ns (7.76 ns left), from the load that the patch
added to the command bits and the request. Of all other endpoints, 10 moved
by 5 to 18 ps at the slow corner, the largest at ``spi_ack_toggle`` (8.12 ns
left), from the coupling of rerouted neighbours. None lost more than 20 ps.

The bench of the patched copy
-----------------------------

The bench patch adds the run ``test=read_clear``. With the chip idle, it
first finds at the pins the last core cycle in which a read-and-clear still
leaves a cell's event to the new value (3 cycles for CELLS_ACCEPTED, 6 for
FRAMES_QUEUED). It then runs 450 cells of back-to-back traffic with a fault
every 4 to 10 cells and a stretch with ``pb_pa`` low, while it reads and
clears counters at random and on the predicted event cycles. For each
counter, the values read plus the final value must equal the model's count.
It also checks an idle counter after its read-and-clear, reads of 10 to 1F,
writes to 20 to 2F, the ID, a read-and-clear as the first access after
``rst_n`` and each soft reset, and reads cut short after 7, 8, 16, 33 and 47
bits::

    read_clear lag of CELLS_ACCEPTED: 3 core cycles
    read_clear lag of FRAMES_QUEUED: 6 core cycles
    read_clear idle: 14 of 16 counters were not 0 before their read-and-clear
    read_clear reads: 93 read-and-clear (33 placed on an event), 21 plain; lag estimate held for 40 of 40 judged
    read_clear same-cycle events 28 (CELLS_ACCEPTED 25, FRAMES_QUEUED 3)

Each check was seen to fail on a bad RTL patch: with the read clear on the
register inputs but not the clock gate enable, and with no clear on read
(51 errors each, the idle check among them); with an event of the clear's
own cycle dropped (7 errors, CELLS_ACCEPTED one short); and with the RTL
patch left out (20 errors). On the patched copy, mutants caught 29 of 30
and 19 of 20 (survivors 27 and 105, as in Release 1.0) and coverage passed.

Sign-off run 6
--------------

Run 6 is ``make signoff`` from a clean clone of 28931cc. Before its
sign-off command began, the clone was moved on to d8ee4af, which puts back
the ECO configuration's ``[decks]`` table (the kit's extra DRC rule sets
left out, as in Release 1.0's configuration) and changes documents; a trial
run of the ECO without that table had started all six extra sets. Run 6
rebuilt Release 1.0's routed DEF, the same as run 5's, and the ECO's, the
same as in development. The two fills ran side by side (26 minutes), then
the ECO's sign-off run (103 minutes, DRC the long pole) and its own checks.
Release 1.0's sign-off run came next and had not ended when this record was
written. The ECO's run::

    PASS  lock, design, size, structure, equiv, frozen, bench, antenna,
          placement, grid, crossings, rtl, parasitics, routing, coverage,
          corners, gatesim, power, clocks, constrained, sdc, exceptions,
          macros, ir, mutants, lvs, drc, goals
    N/A   rebuilt, levels, faults, record (15 figures written)
    OPEN  electrical   capacitance of u_pad_pb_clk_out/pad 1.039e+04 fF and
                       u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  slack        output_setup/func/slow_1p08V_125C: -0.26297 ns,
                       u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav
    SIGNOFF OPEN kwango_eco1 (not signed off): 28 passed; open: slack, electrical

================================ ===============================================
figure                           value
================================ ===============================================
setup, registers                 +0.081 ns (cb_data[2] to data_q[2], func, slow)
setup, outputs                   -0.263 ns (cb_clav, func, slow)
hold                             +0.038 ns (func and shift, fast)
static drop                      VDD 1.79 mV (0.15%), VSS 1.21 mV (0.10%)
power                            60.35 mW
workload on the final netlist    3.7037 Mcell/s
bench                            7 runs pass, 37 s of simulation together
gate simulation                  14 of 14 (7 runs on the synthesis and on the
                                 final netlist, from four starts each)
mutants                          29 of 30 and 19 of 20 (survivors 27 and 105)
coverage                         lines 99.6%, branches 99.3%
LVS                              28 of 28 items, 619,906 instances compared
DRC                              no counted marker (main rules and density);
                                 1,292 Pad.fR markers inside the kit's pads
                                 noted, not counted
frozen                           0 changes in each kept kind
goals                            cells moved 0, added 9, removed 0, nets
                                 rerouted 31
================================ ===============================================

Own checks of the ECO layout (``make eco-own-checks``): the clock report
passes in both modes at the three corners (core clock insertion 1.755 ns
slow and 0.758 ns fast, skew 0.397 and 0.166 ns), the TopMetal2 spacing
check passes (439 polygons), the scan flush passes all eight chains and the
four-state reset check of the patched RTL passes. ``scripts/eco_timing.py``
against run 5's timing tables passes with the figures of the table above.
``make handoff`` built every view of Release 1.1 from run 6's ECO layout in
71 s, and its pad list equals ``doc/pad_list.rst``.

Open and unchecked
------------------

- Reads are placed on event cycles for CELLS_ACCEPTED and FRAMES_QUEUED
  only. The other counters rest on random reads and the sum check, and
  DROP_NO_BLOCK and FRAMES_ABORTED never count in the run.
- The seven runs took 37 s together in run 6, and 40 to 44 s on a more
  loaded machine during development, against the bench's 40 s aim.
- The ECO keeps Release 1.0's two listed misses, the pad load of
  ``spi_miso`` and ``pb_clk_out`` and the ``cb_clav`` output budget, with
  the same figures. They stand in ``signoff/pending`` under ``kwango_eco1``.
- The ECO's bench is not in CI (see the README).
- Release 1.0's sign-off run in run 6 had not ended when this was written.
  Its figures are run 5's, on the same routed DEF.
- The 20 ps margin for endpoints outside the patch's fan-out was set from
  this ECO's own changes (largest 18 ps), not from a separate measure of
  the extraction's noise.
