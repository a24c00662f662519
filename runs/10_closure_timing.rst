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
the edge 1.4 to 3.4 ns after the pin. The flow repaired hold in function
only. ``flow/shift_hold.tcl`` now runs after the clock tree in a session of
its own that reads only the shift constraints, repairs hold and holds the
new cells (dont-touch). The first version did not hold them, and the
global-route repair in function rebuffered the nets and took them out again
(run t1 below). The second left 0.02 to 0.07 ns at three endpoints, since it
works on placement estimates, so it now aims at 0.25 ns. Its delay cells
then pushed ``cb_data[2]`` into chain 2's head past the one-period bound of
the cell bus into core_clk. Those pins reach core_clk registers only as scan
inputs, so that bound is two core periods now.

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

========================= ========== ========== ========== ==========
worst slack (ns)          35736a2    16f0d18    405a13a    8ab81ea
========================= ========== ========== ========== ==========
setup, func, slow         +0.211     +0.194     -0.316     
hold, func, fast          -1.11      -0.042     met        
hold, func, slow          -3.30      +0.068     met        
hold, shift, slow         -4.30      -3.015     met        
hold, shift, fast                    -1.307     -0.067     
shift hold endpoints      27         8 to 11    3          
========================= ========== ========== ========== ==========

The run of 16f0d18 also failed crossings on the latch's unlisted path. The
pad load of ``spi_miso`` and ``pb_clk_out`` (10.35 and 10.39 pF) failed
electrical in every run and is left as it stands.
