cb_clav output budget
=====================

``cb_clav`` must be valid 5.0 ns after the rising edge of ``cb_clk`` at the
board, into the 10 pF board load. Sign-off run 3 (layout of ffa2264) gave::

    fail output_setup/func/slow_1p08V_125C: -0.26297 ns, u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav

The flop is clocked straight from the ``cb_clk`` input pad, ahead of the cell
bus tree, and is placed beside the ``cb_clav`` pad, as the plan (section
Port timing) asks. The path at the slow corner:

=========================================== ========
stage                                       ns
=========================================== ========
``cb_clk`` input pad                        0.152
flop clock to Q (sg13g2_sdfrbpq_1)          0.361
two inverters (sg13g2_inv_2, sg13g2_inv_8)  0.154
30 mA output pad into 10 pF                 4.313
arrival                                     4.983
required (10.0 - 0.28 - 5.0)                4.720
=========================================== ========

Attempts
--------

Each attempt changes the routed layout of ffa2264 in place and times it at
the slow corner with the sign-off extraction
(``scripts/clav_options.tcl``). The flow's timer reads 0.024 ns worse than
sign-off on the unchanged path.

============================================== ============== ===============
attempt                                        flow timer     sign-off
============================================== ============== ===============
as routed (register beside the pad, clocked    -0.287 ns      -0.263 ns (run 3)
from the pad ahead of the tree)
flop upsized to sg13g2_sdfrbpq_2               -0.315 ns      not run
sg13g2_sdfrbpq_2 driving the pad straight      -0.335 ns      not run
sg13g2_sdfrbpq_1 driving the pad straight      -0.455 ns      not run
============================================== ============== ===============

The pad's input pin carries 45 fF, so a flop that drives it alone is slower
than the flop and the two inverters together, and the larger flop loads the
clock pad more. A launch on the falling edge of ``cb_clk`` was also weighed.
It would move the output half a period earlier and break the 0 ns hold
budget at the fast corner by about 3 ns, so it was not built.

What limits it
--------------

The two pads alone take 0.152 + 4.313 = 4.465 ns of the 4.720 ns, which
leaves 0.255 ns for a flop and its driver. The kit's flops need 0.30 ns from
clock to Q at this corner into a light load (0.304 ns for sg13g2_sdfrbpq_1
with an ideal clock edge), and the 30 mA output pad is the kit's strongest.
The path can't close at 10 pF and the slow corner. The miss stays in
``signoff/pending`` at -0.263 ns. At the typical and fast corners the output
meets its budget.

Not run: a sign-off timing run of the changed layouts, since none of them
comes closer than the layout as routed.
