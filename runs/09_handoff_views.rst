Hand-off views of 35736a2
=========================

``make handoff`` was run on a copy of the routed and filled layout of
35736a2, the layout of signoff run 2, without routing it again. It wrote
every view in 1 min 19 s on two threads (1 min 20 s on a second run), about 45 s of it in the
extraction. The pad list came out with 0 misses and is committed as
``doc/pad_list.rst``.

Parasitics
----------

We extract once with the flow's rules and scale the capacitance for the slow
and fast corners. The three files were compared net by net with the
parasitics that signoff run 2 extracted from the same layout:

================== ================ ================ ====================
corner             hand-off (pF)    sign-off (pF)    worst net difference
================== ================ ================ ====================
slow_1p08V_125C    379.225          379.225          9e-6
typ_1p20V_25C      338.594          338.594          0
fast_1p32V_m40C    297.963          297.963          9e-6
================== ================ ================ ====================

The resistances agree too (6,263,178 ohm in all, every corner). The router's
own extraction was tried first. It has no command to scale the extracted
values, and its typical extraction read 353.4 pF, 4.4% above the sign-off
run's, so OpenROAD extracts the hand-off SPEF.

Timing models
-------------

Each model was read into OpenSTA inside a one-cell wrapper and timed with
plain port constraints: the four clocks at their ports, 0.5 ns input
transition, 10 pF loads, zero port delays, no derates and no uncertainty.
The flat layout (final DEF, kit Liberty, hand-off SPEF) was timed with the
same constraints. That gives 148 checks at each corner: the worst setup and
hold slack from each input to each capture clock, and the latest and
earliest arrival at each output. The router's models and OpenROAD's slow
model were written by the same script from the same SPEF and SDC.

========== ======= ======= ============================================ ===========
model      corner  checks  worst difference to flat (ns)                optimistic
========== ======= ======= ============================================ ===========
router     slow    148     -0.227, ``cb_data[2]`` setup to core_clk     0
router     typ     148     -0.149, ``spi_cs_n`` hold to spi_sclk        0
router     fast    148     -0.104, ``spi_cs_n`` hold to spi_sclk        0
OpenROAD   slow    146     -3.632, earliest arrival at ``pb_clk_out``   43
========== ======= ======= ============================================ ===========

"Optimistic" counts checks where the model is more than 10 ps better than
flat timing. The router's outputs agree with flat timing within 7 ps, and
its input checks are up to 0.23 ns tighter at the slow corner, never
looser. OpenROAD's model puts the earliest arrival at ``spi_miso`` 2.23 ns
late and lacks the path from ``pb_clk`` to ``pb_clk_out``, so the router
writes the models. The median difference of the router's models is 4 ps
slow, 2 ps typical and 1 ps fast. The fast model holds the fast corner's
delays, not the slow one's: its ``cb_clav`` clock-to-output is 2.07 ns,
against 4.73 ns in the slow model.

The forwarded clock decided how the model is built. With ``pb_clk_fb`` and
``pb_clk_out`` kept, the router's slow model gave ``pb_pa`` checks against
``pb_clk``, but timed without the clock's way out and back through the
``pb_clk_out`` pad. At zero input delay to ``pb_clk`` the flat layout has

============== ========= ===========
``pb_pa``      flat      model kept
============== ========= ===========
setup slack    13.923    8.820
hold slack     -4.816    +0.201
============== ========= ===========

so the model's hold check would pass a board that the chip does not meet.
The model is now written without the two generated clocks, and ``pb_pa``
has no check in it.

Other views
-----------

Both netlists link in OpenROAD with the kit's LEF views and the chip's LEF
abstract: ``kwango.v`` with 30,131 instances and 52 ports, ``kwango_pg.v``
with 30,528 instances and 56 ports. ``kwango.v`` holds the instances of the
flow's ``6_final.v`` less its 36 supply pads, plus the 10 antenna diodes
that ``6_final.v`` leaves out. The three Liberty files read in OpenSTA and
Yosys without errors.

The pad list case (``tests/cases/pad_list/run.sh``) on the final DEF::

    pad_list: 88 pads, 0 misses
    u_pad_cb_clav and u_pad_spi_miso swapped
    MISS spi_miso is on the west edge, the specification says north
    MISS cb_clav is on the north edge, the specification says west
    MISS west edge, pad 1 from the south: spi_miso where the plan has cb_clav
    MISS north edge, pad 10 from the west: cb_clav where the plan has spi_miso
    MISS pad 30 is spi_miso, the integration notes say cb_clav
    MISS pad 79 is cb_clav, the integration notes say spi_miso
    pad_list: 88 pads, 6 misses
    u_pad_pb_data_3 and u_pad_pb_data_4 swapped
    MISS east edge, pad 13 from the south: pb_data[4] where the plan has pb_data[3]
    MISS pad 56 is pb_data[4], the integration notes say pb_data[3]
    MISS pad 57 is pb_data[3], the integration notes say pb_data[4]
    pad_list: 88 pads, 3 misses
    pad_list case: pass (both swaps caught)

The swap on the east edge keeps every pad on its edge and cell, so the pin
table of the interface specification alone passes it.

Not checked: LVS of ``kwango_pg.v`` against the GDS, gate simulation of
``kwango.v``, any read of the delivered shift-mode SDC, and the LEF abstract
in a tool other than OpenROAD. The model comparison covers function mode
only, and the wrapper and constraints it used are not kept in the
repository. ``make handoff`` was run with make told to take the copied
final DEF and GDS as they were, because this branch's Makefile and tool
include differ from those of 35736a2 and would otherwise rebuild from
synthesis.
