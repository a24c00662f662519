Repair and clock buffers
========================

The routed layout of 35736a2 (``/var/cache/kwango/build2``) holds 9,237
buffers and inverters that are not in the synthesized netlist, besides ties,
diodes, fill and the pad ring. This record sorts them by cause, names
those without one, and gives the flow changes that removed them.

How the cells are sorted
------------------------

``scripts/buffer_report.tcl`` reads the final DEF with the slow Liberty,
the synthesized netlist and the placed netlist (``3_place.v``). A cell
whose name is missing from the synthesized netlist counts as added. Every
clock pin is traced back to its pad through added buffers, inverters and
clock gates, and the added cells met on the way are the clock tree, with
the level counted from the pad (the core clock's own trunk is levels 1 to
3). Hold cells carry the repair's hold names or are delay cells. A hold
cell is on a port path where its path starts or ends at a pad, on a scan
path where every end behind it is a scan input, and functional otherwise.
Repair cells that first appear after placement come from timing repair.
Those of the placement are told apart by their tree: with more loads than
the fanout limit of 8 it is a fanout repair, otherwise a timing one.

The layout of 35736a2
---------------------

Of the 20,491 synthesized cells (pads and SRAMs included), 19,104 are
still in the layout; placement takes out 1,387 synthesis buffers.

============================ ===== ======= ========= ==========
cause                        cells buffers inverters area (um2)
============================ ===== ======= ========= ==========
clock tree                   2230  454     1776      29196
hold, scan path              50    50      0         390
hold, functional             8     8       0         112
hold, functional, into SRAMs 569   569     0         4786
hold, port path              85    85      0         1266
setup repair                 1105  493     607       7720
slew, load and fanout repair 5190  3923    1267      36856
tie                          1816  \-      \-        13180
antenna diode                10    \-      \-        54
============================ ===== ======= ========= ==========

Setup repair also holds 5 gates of rebuilt logic. The flow's own cell
report (``6_report.log``) counts 5,126 repair buffers and 1,873 repair
inverters, because it files the clock inverters apart and counts some
synthesized inverters with the repair.

The flow's logs tell the same story by stage:

==================== ======= ======= ========= ======== ====== ======= =====
stage                setup + setup - unbuffer  repair + hold + clock + tie +
==================== ======= ======= ========= ======== ====== ======= =====
floorplan                874     498        \-       \-     \-      \-  1824
global placement          \-      \-      1103       \-     \-      \-    \-
placement repair          \-      \-        \-      464     \-      \-    \-
clock tree               615    1070        \-       \-    346    2219    \-
global route               5       2        \-      275    366      \-    \-
==================== ======= ======= ========= ======== ====== ======= =====

The timing-driven global placement logs no counts: by name it puts in
5,627 repair cells and takes 519 out again.

Most of the fanout repair is real. The scan enable tree takes 1,417 cells
for 8,028 loads, the data path's reset 1,183 for 6,206 and the other resets
about 310. A tree of 8 loads a cell would need 1,148 and 888 of them. The
rest lies on decoded write enables and other nets of 100 to 250 loads.
About 310 inverters survive from the floorplan's setup repair, which runs
on wire-load models before anything is placed.

Clock tree
~~~~~~~~~~

The core clock tree is 14 levels deep, with 738 cells at level 11 and
1,435 leaf cells in all clocks. The leaves drive 5.6 clock pins on average
against the fanout limit of 8, because the builder aims at 83.6 ps of slew
at the registers, as its log says. The own clock report measured 0.230 ns of
skew and 1.557 ns of insertion at the slow corner, against 0.7 and 3.5 ns.
The SRAMs were clocked 0.24 to 0.75 ns ahead of the registers.

======== ===== ====================================================
level    cells most used cells
======== ===== ====================================================
1 to 3   3     buf_16 (own trunk)
4 to 9   185   buf_16, buf_8, buf_4, inv_4, inv_2
10       264   inv_4 98, inv_2 93, buf_8 30
11       738   inv_4 301, inv_2 113, buf_2 110, buf_4 100, inv_8 84
12       391   inv_4 184, inv_8 112, buf_8 59
13 to 14 200   inv_4 102, inv_8 84
======== ===== ====================================================

Regions
~~~~~~~

Added buffers and inverters over a 4 by 6 grid of the core (489 by 456 um
a region, north at the top), all of them first and then the hold cells
alone, from west to east. The middle band and the rows of the link and
map SRAMs above it hold most of them. The hold cells sit in the south, in
front of the payload banks.

=============== ====== ====== ====== ====== ==== ==== ==== ====
y (um)          all    all    all    all    hold hold hold hold
=============== ====== ====== ====== ====== ==== ==== ==== ====
2662 to 3118       124    264    450    125    0    1    8    6
2206 to 2662       117    525   1252     68    0    6   12   17
1750 to 2206       953   1393   1742    385   14   19    7   14
1294 to 1750       468    346    499    340   40   47   42   42
838 to 1294        181    277    312    181   42   61   46   52
382 to 838         183    296    382    200   41   66   68   61
=============== ====== ====== ====== ====== ==== ==== ==== ====

Within 50 um of each payload bank lie 67 to 114 hold cells, and 1 to 3 at
the other SRAMs. Every SRAM has 16 to 38 clock cells and 200 or so ties
in that ring (75 and 69 at the map and link SRAMs).

What had no cause
-----------------

Three groups were found without a cause of their own:

- Scan neighbours on different leaves. The chains are stitched by place
  before the tree exists, so most links cross leaves, and the tree's skew
  then needs hold cells on the shift path.
- The tree's tight slew aim. It buys skew that nothing needs (0.23 ns
  against 0.7 ns) with extra leaves and levels. It also keeps the
  registers close behind the SRAMs, whose own branches do not follow the
  aim. The SRAMs want 0.4 to 1.05 ns of input hold (about 1 ns at the slow
  corner), so the writing registers then need hold cells.
- Crosstalk cures, which the machine notes name, were suspected too. No
  limit asks for them.

Changes tried
-------------

Every run started from the same synthesis with 4 threads. The changes from
the clock tree on keep the placement. "Cures off" and "no floorplan
repair" change it, and move everything. Counts are added buffers and
inverters from the buffer report of the final DEF; area is theirs. Slacks
are from the global route stage (``FLW-0601``). Hold at the fast corner
ended at the 0.100 ns margin in every run, and the worst setup there was
the pb_pa capture, which the router's timer misreads (``07_first_route.rst``).

========================== ===== ========= ========= ========== ===== ====== ===== ========== ================ ==========
run                        clock scan hold SRAM hold other hold setup fanout total area (um2) core setup, slow hold, slow
========================== ===== ========= ========= ========== ===== ====== ===== ========== ================ ==========
35736a2 flow               2230  50        569       93         1105  5190   9237  80326      1.378            0.175
crosstalk cures off        2301  259       514       92         1184  5595   9945  83313      \-               \-
skew bound 0.35 ns         1971  173       1135      113        986   5355   9733  103234     1.349            0.209
no buffer distance         1983  145       717       90         1001  5268   9204  83842      1.288            0.212
slew aim 0.13 ns           2098  259       36        98         1006  5324   8821  73786      1.564            0.232
no inverters in the tree   2192  373       303       117        1012  5348   9345  89818      1.387            0.213
no floorplan repair        2771  1470      788       146        950   5362   11487 105598     1.287            0.221
scan reorder               2230  14        575       95         1067  5238   9219  80070      1.380            0.208
reorder, no distance       1983  28        717       94         1015  5304   9141  83355      1.275            0.198
reorder, slew 0.13 (kept)  2098  63        35        96         1004  5301   8597  72192      1.560            0.255
reorder, slew 0.15         2097  40        80        91         1009  5337   8654  70669      1.534            0.188
reorder, no distance, 0.13 1699  69        728       114        1007  5356   8973  81447      1.355            0.228
========================== ===== ========= ========= ========== ===== ====== ===== ========== ================ ==========

The scan reorder (``flow/scan_reorder.tcl``, called before the repair after
the tree) cut scan hold cells from 50 to 14 on the old tree and from 259 to
63 on the looser one, and the chain wire fell from 291 to 256 mm. On the
old tree the total barely moved (9,219). The repairs after the tree ended
within 50 cells of the old run either way, and the reorder itself took out
40 repair buffers that had fed only scan inputs. A first version that hung
every scan input on the Q net itself ended at 9,244; the kept one takes it
from the predecessor's repair tree where that has room under the fanout
limit.

The slew aim of 0.13 ns did most. Leaves fill up (426 of 1,303 leaf cells
drive 8 pins, against 288 of 1,435), the core tree is 12 levels deep, and
the SRAMs are now 0.35 to 0.96 ns ahead of the registers at the slow corner
(0.15 to 0.41 ns fast). Hold cells into the SRAMs fell from 569 to 35.
Without the buffer distance the builder saves 250 to 400 clock cells, but
the SRAMs lose their lead and take 150 to 700 more hold cells, so the
distance stays, although the builder warns that it cannot keep it. The
crosstalk cures cost about 330 cells during placement and save more in
the later repairs, so they stay on. A bound on skew, a tree
without inverters and taking out the floorplan's setup repair all ended
with more cells, and none of them was kept.

The layout kept
---------------

With the reorder and the slew aim (``make route`` of 474904d), the added
buffers and inverters fell from 9,237 to 8,597 and their area from 80,326
to 72,192 um2 (the design area at global route from 3,034,609 to 3,026,533
um2). Global route left 18 gcell edges over by 19 tracks, all with free
tracks. The wire grew from 3.14 to 3.19 m, and detailed routing ended
with no marker.

===================== =============== ===============
core clock            35736a2         kept
===================== =============== ===============
insertion, slow       1.557 ns        1.770 ns
skew, slow            0.230 ns        0.420 ns
skew, typical         0.147 ns        0.265 ns
skew, fast            0.101 ns        0.177 ns
register clock slew   49 ps typical   60 ps typical
===================== =============== ===============

The own clock report passed in both modes at all three corners. The scan
flush passed on all eight chains of the final netlist with the new
``scan_chains.txt``, and ``tests/cases/scan_reorder/run.sh`` stops the
reorder on a chain cut in the middle (FLW-0426).

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the kept layout passed
clocks (31 of 31). Setup is met (+0.210 ns, cb_clav), and electrical shows
only the two pad loads of the pending list. Hold fails where it failed on
35736a2, with one endpoint more in shift mode:

======================= ===================== =====================
check                   35736a2 (run 2)       kept
======================= ===================== =====================
hold, func, slow        -3.300 ns             -3.291 ns
hold, shift, slow       27 endpoints, -4.30   28 endpoints, -4.29
======================= ===================== =====================

The shift misses are the scan and cell bus inputs, whose 0 ns budget meets
the later clock: the core clock now arrives up to 0.21 ns later at the slow
corner, and the head of chain 2 (``g_bank[5].g_quarter[3].part[12]``) went
from -0.36 to -1.32 ns. They still need the hold delay of a shift-mode
repair, as ``signoff/pending`` says.

Not checked
-----------

The crosstalk cures were judged on one placement only. The placer's seed
could not be varied from the flow, so none of these changes was tried on
a second placement. The slew aim was tried at
0.13 and 0.15 ns only. The whole sign-off run (DRC, LVS, gate simulation
and the rest) was not made on the kept layout.
