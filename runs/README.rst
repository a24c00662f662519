Runs
====

Each row is one layout run of the whole chip. At placement, setup figures
are for core_clk at the slow corner with ideal clocks, since there is no
clock tree yet; routed rows give the sign-off command's worst setup and
hold over both modes and all corners, with extracted parasitics. Hold is the worst hold slack at the fast corner, also with ideal
clocks. Overflow is the global route's total overflow on the placed design.
Area is the standard-cell area after placement, macros and pads aside, with
each scan flop counted at the size of the flop that it replaced.

===================== ================ ======== ======== ======== ======== ===== =========== ==========================
run                   stage reached    WNS (ns) TNS (ns) hold(ns) overflow DRC   area (um2)  record
===================== ================ ======== ======== ======== ======== ===== =========== ==========================
first placement       placement        +1.000   0.00     -0.282   0        \-    491,436     ``01_first_placement.rst``
forwarded clock       placement        +1.000   0.00     -0.282   0        \-    491,436     ``02_forwarded_clock.rst``
SPI enable, CQ 48     placement        +0.853   0.00     -0.283   0        \-    552,828     ``03_spi_enable.rst``
core for CQ 48        placement        +0.728   0.00     -0.284   0        \-    553,983     ``04_cq_depth_48.rst``
first route           routed, GDS      met      0.00     -2.66    0        0     \-          ``07_first_route.rst``
signoff run 1         sign-off         met      0.00     -2.66    0        \-    \-          ``08_signoff_runs.rst``
signoff run 2         timing only      +0.211   0.00     -4.30    \-       \-    \-          ``08_signoff_runs.rst``
repair buffers        routed, GDS      +0.210   0.00     -4.29    0        0     \-          ``12_buffers.rst``
timing t1, 16f0d18    timing only      +0.194   0.00     -3.015   0        0     \-          ``10_closure_timing.rst``
timing t2, 405a13a    timing only      -0.316   -0.32    -0.067   0        0     \-          ``10_closure_timing.rst``
timing t3, 78d9464    timing only      +0.199   0.00     -0.119   0        0     \-          ``10_closure_timing.rst``
timing t4, 695f2ef    timing only      +0.157   0.00     +0.046   0        0     \-          ``10_closure_timing.rst``
timing t6, fc5bafc    timing only      -0.263   -0.26    +0.038   0        0     \-          ``10_closure_timing.rst``
pad pins              LVS and routing  \-       \-       \-       \-       0     \-          ``13_pad_pins.rst``
signoff run 3         sign-off (DRC)   -0.263   -0.26    +0.038   0        \-    \-          ``14_signoff_run3.rst``
fill DRC, 35736a2     DRC only         \-       \-       \-       \-       0     \-          ``15_drc.rst``
signoff run 4         sign-off         -0.263   -0.26    +0.038   0        0     \-          ``17_signoff_run4.rst``
signoff run 5         sign-off         -0.263   -0.26    +0.038   0        0     \-          ``17_signoff_run4.rst``
ECO of Release 1.1    ECO, GDS         -0.263   -0.26    +0.038   \-       0     \-          ``19_eco_read_clear.rst``
signoff run 6, ECO    sign-off         -0.263   -0.26    +0.038   \-       0     \-          ``19_eco_read_clear.rst``
signoff run 6, 1.0    rebuilt, GDS     \-       \-       \-       0        \-    \-          ``19_eco_read_clear.rst``
signoff run 7, ECO    sign-off         -0.263   -0.26    +0.038   \-       0     \-          ``20_signoff_run7.rst``
signoff run 7, 1.0    sign-off         -0.263   -0.26    +0.038   0        0     \-          ``20_signoff_run7.rst``
run 8, extra DRC      DRC only         \-       \-       \-       \-       open  \-          ``21_run8.rst``
run 9, figures        rebuilt, GDS     \-       \-       \-       \-       \-    \-          ``22_run9.rst``
Release 1.2 place     placement        \-       \-       \-       0        \-    632,229     ``23_release_1_2.rst``
signoff run 10, 1.2   sign-off         -0.257   -0.26    +0.064   0        0     \-          ``23_release_1_2.rst``
===================== ================ ======== ======== ======== ======== ===== =========== ==========================

The checks of the flow were each run once on a broken input, as
``05_check_faults.rst`` records, and the equivalence job's settings are
decided in ``06_equivalence.rst``. ``09_handoff_views.rst`` has the
hand-off views of 35736a2, with their parasitics and timing models compared
against the sign-off run and flat timing.
``12_buffers.rst`` sorts the cells that the layout adds by cause, and
records the scan reorder and the tree's slew aim that removed 640 of them.
The timing runs t1 to t6 are sign-off runs of the timing, structure,
crossing and equivalence checks on the layouts of ``10_closure_timing.rst``;
t6 is the first with the pads timed at each corner's own core supply, and
its setup miss is cb_clav. Run 3 is ``make signoff`` on ffa2264, whose DRC had not ended when the
work landed (its density deck later failed); its WNS is the cb_clav output,
and every register meets setup. Runs 4 and 5 rebuilt the same routed DEF
with the density fill and ran the whole command to its end: run 4 failed
only on a stale DRC row of the pending list, and run 5 is the closing run.
``signoff.csv`` holds the figures of run 5, written by the sign-off
command's ``--record`` in ``make signoff``. ``15_drc.rst`` has the fill and
its DRC, and ``16_cb_clav.rst`` the attempts
at the cb_clav output budget. ``11_pad_load.rst`` has the three attempts at
the pad load of ``spi_miso`` and ``pb_clk_out``.
``18_mutants.rst`` has the bench checks that now catch two of the four
mutants that survived the sign-off bench, and why the other two cannot show
at the pins.

The ECO of Release 1.1 (``19_eco_read_clear.rst``) works on the routed
database of Release 1.0 and adds nine cells; its row gives the sign-off
timing run of the ECO's configuration, with no global route of its own, and
the router's violations after its incremental detailed route. Run 6 is
``make signoff`` from a clean clone of 28931cc, which the clone followed to
d8ee4af before the sign-off command began (that commit puts back the
ECO configuration's table that leaves out the extra DRC rule sets, and
changes documents). It rebuilt Release 1.0's routed DEF, the same as in runs
3 to 5, made the ECO, and ran the sign-off command on the ECO's
configuration and then on Release 1.0's. Release 1.0's sign-off run had not
ended when this was written, so its row has no figures of its own; its
routed DEF is the same, byte for byte, as run 5's. ``signoff.csv`` holds
the figures that run 6 recorded for the ECO, beside run 5's for Release
1.0.

Run 7 is ``make signoff`` from a clean clone of 5fa9d06. It rebuilt
both routed databases, the same as in run 6, and ran the sign-off command
to its end on the ECO's configuration and then on Release 1.0's, with the
ECO's power check at the fast corner beside the first. Side by side, the
two whole runs left too little memory (``20_signoff_run7.rst``).
``signoff.csv`` holds the figures that run 7 recorded for all three
configurations.

Run 8 is a set of runs of the sign-off command on Release 1.1's layout as
0a1a8d8 builds it (both routed DEFs the same as run 7's): the drc check
with the kit's extra rule sets (``signoff/kwango_eco1_drc.toml``), the
power check at the slow corner (``signoff/kwango_eco1_slow.toml``) and the
``read_clear`` run at seeds 2 to 4 and a 10 ns core clock
(``signoff/kwango_eco1_seeds.toml``), with CI measured in its two lanes
(``21_run8.rst``). ``signoff.csv`` adds the slow run's ``power_mw`` (the stopped DRC run recorded nothing). The DRC column is
"open" because extra sets 0 and 4 were stopped before they ended.

Run 9 is ``make route`` and ``make gds eco-synth eco-gds`` in an empty
``build/`` at ac243ca, with both routed DEFs the same as run 7's, and the
project's own report scripts on them: the floorplan check, the own checks
of both layouts (clock report at three corners, TopMetal2 spacing, scan
flush) and the hand-off views of both releases, compared by
``scripts/compare_liberty.py``. It gives the closing layout's figures to
the plan, the design review and the integration notes
(``22_run9.rst``), among them the global route's 9 gcell edges over the
adjusted capacity after the repairs, each with free tracks.

Release 1.2 is laid out afresh from the frozen RTL with the patches of
Releases 1.1 and 1.2, on a core grown to 1,978.08 x 2,770.74 um inside the
same die (``23_release_1_2.rst``). Its placement row gives the floorplan
check's starting area. Its global route ended with 4 gcell edges over the
adjusted capacity by 4 tracks after the repairs, each with free tracks, and
no edge short of tracks. Run 10 is ``make signoff`` at 13666ec on
that layout: the whole sign-off command on ``kwango_release12``, the power
runs at the fast and slow corners and the own checks. It ends ``SIGNOFF
OPEN`` on the two listed misses. ``signoff.csv`` adds its figures.

