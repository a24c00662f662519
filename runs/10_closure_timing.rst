Closure: timing in both modes
=============================

This record follows the timing classes of sign-off run 2 (layout of
35736a2) to their causes, through three timing runs of the sign-off command
(``--only timing,structure,crossings,equiv,rtl``) on new layouts. Each
layout was built from a clean stamp set with ``make gds``.

Asynchronous bus clocks
-----------------------

Run 2 failed hold in function from ``cb_data[6]`` to the scan input of the
pb_pa capture flop::

    hold/func/slow_1p08V_125C: -3.30 ns, cb_data[6] to pa_fed_back/SCD

The SDCs bounded only the crossings that touch ``core_clk``. The cell bus,
packet bus and SPI clocks were timed against each other as if synchronous.
A search of every clock pair for paths (OpenSTA, both modes, on the routed
database of 35736a2) found these between the bus clocks:

======== ====================================== ================================
mode     pair                                   paths
======== ====================================== ================================
func     cb_clk to pb_clk_fb                    cb_data[6] into chain 6's head
func     cb_clk to spi_sclk                     cb_data[7] into chain 7's head
shift    cb_clk to the packet bus clocks        the same, and back from pb_clk
shift    cb_clk to spi_sclk, and back           chain 7's scan input
======== ====================================== ================================

Each pair now has ``set_max_delay -ignore_clock_latency`` of one bus period
(one shift period in shift) with ``set_false_path -hold``. The constrained
and exceptions checks pass with them. The function-mode hold misses were gone
in the first timing run.

The pb_pa capture flop in shift
-------------------------------

The flop runs on the clock that returns through the ``pb_clk_out`` pad,
about 5 ns after pb_clk at the slow corner (sign-off's view of the pad pin:
4.86 to 5.49 ns slow, 2.15 to 2.43 ns fast). No position in a chain gives it
hold from a pb_clk flop or from the tester. The scan stitcher now puts a
lockup latch (``scan_lockup_pb_clk_fb``, ``sg13g2_dllrq_1``, open while
pb_clk is low, reset tied off) between chain 6's scan input and the flop, so
each bit reaches it half a shift period after its launching edge. The latch
is listed under ``[[allow]]`` and its function-mode crossing from
``cb_data[6]`` under ``[[crossing]]``, since it carries only scan data. The
floorplan check follows the chain through it and misses a packet bus chain
without one; on the placed layout of 35736a2 it reports::

    MISS: chain 6 reaches the pb_clk_fb flops through no lockup latch

The scan flush passes all eight chains through the latch.

Shift-mode hold on the scan and cell bus inputs
-----------------------------------------------

The shift budget allows 0 ns of minimum input delay, and the registers see
the edge 1.0 to 3.8 ns after the pin. The flow repaired hold in function
only. ``flow/shift_hold.tcl`` now runs after the clock tree in a session of
its own that reads only the shift constraints, and it holds (dont-touch) the
cells that it adds. It took five runs to settle:

1. With the function-mode margin (0.1 ns) for every end, the global-route
   repair in function rebuffered the scan input nets and took the new cells
   out again (shift hold -3.01 ns at sign-off, ``cb_data[2]`` into chain 2).
2. Held, the cells stayed, and three ends missed by up to 0.07 ns, since the
   repair works on placement estimates. Their delay also pushed
   ``cb_data[2]`` into chain 2's head past the one-period bound of the cell
   bus into core_clk. Those pins reach core_clk registers only as scan
   inputs, so that bound is two core periods now.
3. A margin of 0.25 ns for every end padded each scan path that the
   function-mode repair had left at 0.1 ns: 6,027 cells. That run was not
   routed further.
4. Aiming only the missing ends left two ends that met hold narrowly on
   placement estimates (the lockup latch's input and ``cb_data[1]`` into its
   capture register), and both missed by 0.05 ns after routing.
5. Hold between registers is the same in shift as in the function-mode
   repair, which leaves scan_en free, so the shift session now takes it out
   (``set_false_path -hold -from [all_registers]``) and repairs the port
   paths alone. At 0.5 ns, routing still took 0.56 ns from the head of chain
   4 (``cb_data[4]`` into ``capture1[29]``, -0.04 ns). At 1.0 ns every end
   meets hold, with 150 cells added.

Flow timing against sign-off
----------------------------

The layout tool's timer finds no path through the ``pb_clk_out`` pad from
its core side to its pad pin (warning STA-1062, and no arrival at the pad
pin although the pad's arcs are listed). It gave ``pb_clk_fb`` no latency,
so it read pb_pa at -1.66 ns setup and +5.13 ns hold where sign-off reads
+3.37 and -0.49 ns. A set_clock_latency on the fed-back clock cannot serve,
because the flow times the slow and fast corner in one session and the
latency differs by 3 ns between them (tried: the output hold of the packet
bus then read -3.4 ns at the fast corner). The layout-only file
``constraints/kwango_layout_clocks.sdc`` instead starts the fed-back clock at
the pad's core-side pin and times pb_pa to it. The forwarded and the
fed-back clock leave the same pad pin, so the budget carries over, less the
pad's input side and 0.2 ns of margin at the minimum.

Runs
----

The last column is the layout of 695f2ef, which also has the scan reorder
by clock leaf and the tree's slew aim of ``runs/12_buffers.rst``.

========================= ========== ========== ========== ========== ==========
worst slack (ns)          35736a2    16f0d18    405a13a    78d9464    695f2ef
========================= ========== ========== ========== ========== ==========
setup, func, slow         +0.211     +0.194     -0.316     +0.199     +0.157
hold, func, slow          -3.30      +0.068     +0.167                +0.201
hold, func, fast          -1.11      -0.042     +0.045                +0.046
hold, shift, slow         -4.30      -3.015     +0.007     -0.049     +0.278
hold, shift, fast                    -1.307     -0.067     -0.119     +0.083
shift hold endpoints      27         8 to 11    3          2 to 4     0
========================= ========== ========== ========== ========== ==========

The run of 16f0d18 also failed crossings on the latch's unlisted path. The
pad load of ``spi_miso`` and ``pb_clk_out`` (10.35 and 10.39 pF) failed
electrical in every run and is left as it stands (``runs/11_pad_load.rst``).
The run of 78d9464 met function hold, whose figures were not kept.

Correlation on the layout of 695f2ef, the flow's timer (``make
flow-timing``, the flow's extraction, one corner a session) against the
sign-off run:

============ =========== =============== ========== ==============
mode, corner setup, flow setup, sign-off hold, flow hold, sign-off
============ =========== =============== ========== ==============
func, slow   -0.493      +0.157          +0.172     +0.201
func, fast   +2.428      +2.556          +0.079     +0.046
shift, slow  +6.575      +6.594          +0.274     +0.278
shift, fast  +8.321      +8.364          +0.084     +0.083
============ =========== =============== ========== ==============

Only function setup at the slow corner differs by more than 0.13 ns. Its
worst path in the flow is ``cb_clav``. Most of the difference (0.48 of
0.65 ns) was sign-off's own: it linked the pads to the platform's 1.35 V
and 1.65 V views, which it found by the macro's name and read after the
kit's views of the corner's supply. The rest is the flow's extraction,
which puts 1.62 pF on the net between the pad and its bond pad, where
sign-off sees the 10 pF board load alone.

Pad views
---------

``signoff/kwango.toml`` now names the kit's pad views of each corner's own
core supply (1.08, 1.20 and 1.32 V) under the pads' ``[[macro]]``. Timing
run t6 (layout of fc5bafc) then found::

    fail output_setup/func/slow_1p08V_125C: -0.26297 ns, u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav

The plan expected this miss (0.1 to 0.3 ns). The 30 mA pad takes 4.31 ns
into 10 pF of the 4.72 ns left after uncertainty, and the flop, clocked
straight from the cb_clk pad ahead of the tree and placed beside the
cb_clav pad, takes 0.67 ns with its input pad and two inverters. What is
left to win does not cover 0.26 ns: a flop without scan saves about
0.05 ns of clock-to-output, driving the pad without the two inverters at
most 0.15 ns, and the kit has no faster output pad. The miss stays in
``signoff/pending`` with its path.

The same views showed the cell bus inputs 0.07 ns short of setup at the slow
corner, because the shift-mode hold delay of the chain heads (up to 5.8 ns
at the slow corner on ``cb_data[3]``) sat on the pins' functional path.
Each chain's scan input now leaves its pin through a buffer of its own, so
that the delay can lie on the scan branch. The repair still put it ahead of
the branch on some pins (eight delay cells on ``cb_data[2]``'s pad net in
the closing layout), where ``data_q`` needs some of it in shift too, and the
cell bus inputs keep only 0.08 ns of setup at the slow corner
(``doc/bus_plan.rst``).
The clocks check also counted the lockup latch as a port register, 0.74 ns
from pb_clk's mean arrival; it takes only scan data and is listed under
``[[timing.offset]]``.
