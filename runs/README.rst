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
pad pins              LVS and routing  \-       \-       \-       \-       0     \-          ``09_pad_pins.rst``
===================== ================ ======== ======== ======== ======== ===== =========== ==========================

The checks of the flow were each run once on a broken input, as
``05_check_faults.rst`` records, and the equivalence job's settings are
decided in ``06_equivalence.rst``.
