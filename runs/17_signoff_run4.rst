Sign-off runs 4 and 5: the closing layout with the density fill
================================================================

Run 4 is ``make signoff`` from a clean clone of 83f0033, with its own output
folder (``build/signoff/kwango`` of the clone) and ``--record``. It rebuilt
the layout from synthesis and ran the whole sign-off command, then the
project's own checks. The routed DEF is the same, byte for byte, as that of
run 3 (ffa2264). What changed is the fill, which now meets the density rules
(``runs/15_drc.rst``), and the sign-off configuration, which leaves out the
kit's extra DRC rule sets, as a release does above 10,000 cells.

Run 4 ended ``SIGNOFF FAIL``. Checks::

    PASS  lock, design, size, structure, equiv, crossings, bench, parasitics,
          corners, grid, placement, antenna, exceptions, clocks, gatesim,
          constrained, sdc, routing, rtl, power, macros, coverage, ir,
          mutants, lvs, goals, faults
    N/A   frozen, rebuilt, levels, record (15 figures written, not compared)
    OPEN  electrical   capacitance of u_pad_pb_clk_out/pad 1.039e+04 fF and
                       u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  slack        output_setup/func/slow_1p08V_125C: -0.26297 ns,
                       u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav
    FAIL  drc          3 of 4 items passed, 5979 s
          fail pending/*: nothing fails under the pending row kwango:drc:*: remove the row

Figures of the run:

================================ ===============================================
figure                           value
================================ ===============================================
setup, registers                 +0.081 ns (cb_data[2] to data_q[2], func, slow)
setup, outputs                   -0.263 ns (cb_clav, func, slow)
hold                             +0.038 ns (func and shift, fast)
static drop                      VDD 1.80 mV (0.15%), VSS 1.21 mV (0.10%)
workload on the final netlist    FIGURE cell_rate_mcps 3.7037
standard cells routed            29,517 (fill aside), 7,823 scan flops
LVS                              28 of 28 items, with the new fill
DRC                              no counted marker (main rules and density)
run time                         100 min for the command (DRC 57 min of it), after 2 min of layout and 22 min of fill
================================ ===============================================

Every DRC deck ended and none counted a marker (``runs/15_drc.rst``). The
1,292 Pad.fR markers, where the kit's bond pad meets its I/O cell, are noted
and not counted by the command. The run failed only because the pending
list still held a DRC row under which nothing failed. That row was removed
in ca62299, and run 5 is the same run on that commit.

Own checks of run 4's layout (``make own-checks reset-x`` in the clone):
the clock report passes in both modes at the three corners, the scan flush
passes all eight chains, the TopMetal2 spacing check passes (439 polygons)
and the four-state reset check passes.

Run 5
-----

Run 5 is ``make signoff`` from a clean clone of ca62299, which differs from
83f0033 only in the pending list and the documents. It rebuilt the same
routed DEF and the same fill, and ended ``SIGNOFF OPEN``::

    PASS  lock, design, size, structure, equiv, crossings, bench, parasitics,
          corners, grid, placement, antenna, exceptions, clocks, gatesim,
          constrained, sdc, routing, rtl, power, macros, coverage, ir,
          mutants, lvs, drc, goals, faults
    N/A   frozen, rebuilt, levels, record (15 figures written, not compared)
    OPEN  electrical   capacitance of u_pad_pb_clk_out/pad 1.039e+04 fF and
                       u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  slack        output_setup/func/slow_1p08V_125C: -0.26297 ns,
                       u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav
    PASS  drc          3 of 3 items passed, 6375 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1292 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF OPEN kwango (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

Every figure above is the same in run 5, and ``runs/signoff.csv`` holds the
15 figures that it recorded. The extractions of runs 3 and 5 are the same
apart from their date lines. The DRC took 60 minutes of the run's 106: the
front-end deck 13 minutes, the back-end 15, the wells 20 and the density
deck 60, side by side. Other work shared the machine during this run, so
it took longer than run 4.

The own checks of run 5's layout pass: the clock report in both modes at
the three corners (core clock insertion 1.755 ns slow and 0.758 ns fast,
skew 0.397 and 0.166 ns), the scan flush of all eight chains, the TopMetal2
spacing check (439 polygons) and the four-state reset check. ``make
handoff`` then built every hand-off view from the clone in 70 s, and its
pad list equals ``doc/pad_list.rst``.

