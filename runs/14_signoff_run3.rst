Sign-off run 3: the closing layout
==================================

Run 3 is ``make signoff`` from a clean clone of ffa2264, with its own output
folder (``build/signoff/kwango`` of the clone) and ``--record``. It rebuilt
the layout from synthesis and ran the whole sign-off command, then the
project's own checks. The layout is that of fc5bafc with the signal ports on
the bond pads' TopMetal1 and the fill kept off the pads' subcells.

Checks::

    PASS  lock, design, size, structure, equiv, crossings, antenna, bench, rtl,
          placement, grid, parasitics, corners, routing, constrained, clocks,
          sdc, exceptions, gatesim, coverage, power, macros, ir, mutants, lvs
    N/A   rebuilt (no [[rebuilt]] view), frozen (nothing frozen)
    OPEN  electrical   capacitance of u_pad_pb_clk_out/pad 1.039e+04 fF and
                       u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  slack        output_setup/func/slow_1p08V_125C: -0.26297 ns,
                       u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav
    not ended at landing: drc, and after it goals, faults, record and levels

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
LVS                              28 of 28 items
================================ ===============================================

Own checks of the same layout (``make own-checks reset-x`` in the clone):
the clock report passes in both modes at the three corners (core clock
insertion 1.755 ns slow and 0.758 ns fast, skew 0.397 and 0.166 ns), the
scan flush passes all eight chains through the lockup latch, the TopMetal2
spacing check passes (439 polygons) and the four-state reset check passes.
``make handoff`` built every hand-off view from the same layout in 82 s.

DRC had not ended when this record was written, an hour after it started.
Rule sets 1 and 2 of the command's split deck had ended with no marker
(``extra1.lyrdb``, ``extra2.lyrdb``: 0 items each, LU.a among their rules);
the density deck was at rule M2Fil.h and rule sets 0 and 4 were still
running, with 3 and 5 waiting. The checks that follow DRC in the command
(goals, faults, record, levels) had therefore not run either, and the run
wrote no ``report.json`` and no ``runs/signoff.csv``. The run's verdict is
not known, and the design is not signed off. Everything else that the
command judges passed or failed only under a row of ``signoff/pending``.

Run 1's back-end deck had marked 78 M2Fil.c spacings, all in the pad ring,
where the fill then covered the pads' inner metal. The fill now keeps clear
of the whole pad hierarchy (``runs/13_pad_pins.rst``), so those markers are
expected to be gone, but only the next whole run can show it. A second fill
generator, with separate passes along each layer's routing direction, passed
the density deck (Activ 36.5%, Metal1 to Metal5 43.7 to 53.9%) on the layout
of 35736a2 while this run went on; it is not part of ffa2264.

After the work had landed, run 3's density deck ended with 53 markers in
ten rules (Activ, GatPoly, Metal1 and Metal2 under their global minimums,
and 47 windows of 800 um under 25%). ``15_drc.rst`` has the figures and the
fill that cleared them in runs 4 and 5.
