Pad pins and LVS at the pads
============================

Sign-off run 1 on the layout of 0948127 failed LVS at six pad types, 540
faults in all, and the top-layer item of the routing check::

    FAIL  lvs   macro/sg13g2_IOPadIn: 41 faults at the macro's edge: a wire touches its inner Metal2 at (1362.67, 287.92), ...
    FAIL  lvs   macro/sg13g2_IOPadIOVdd: 225 faults at the macro's edge: a wire touches its inner Metal2 at (206.61, 1757.00), ...
    FAIL  lvs   macro/sg13g2_IOPadVdd: 171 faults at the macro's edge: a wire touches its inner Metal2 at (2071.30, 3293.39), ...
    FAIL  routing  top_layer: 52 nets above TopMetal1: cb_clav on TopMetal2 at 105.000 374.000 um, ...

Both are mended here. The layout was rebuilt in this branch from the
floorplan on (``make place``, then ``make route gds``, with NUM_CORES=4),
from the synthesized netlist of 35736a2, whose synthesis inputs are the same
as those of this branch.

LVS at the pads
---------------

The faults were put down to the router's wires at the core-side pins, but
they are metal fill. The places lie 10 um or more inside the pads, well away
from ``c2p`` and ``p2c``, and they step by 6.2 um in x and 3.2 um in y, which
is the Metal2 fill pitch. In the extracted GDS each one is a 5 by 2 um fill
rectangle lying on metal of the pad's level shifter or ESD stage. In
``u_pad_scan_en``, for example, the fill at (1355.8, 287.2) to (1360.8,
289.2) um covers the Metal2 of ``sg13g2_SecondaryProtection`` at 40.8 to 45.3
um by 147.2 to 148.7 um in the pad.

The fill keeps 3.1 um from every metal shape, but it read the pads only at
their top cells. It leaves the standard cells out by the name ``sg13g2_*``,
and the pads' subcells (``sg13g2_LevelDown``, ``sg13g2_SecondaryProtection``,
the clamps and diodes) share that prefix, so their metal was never seen.
``scripts/fill.py`` now selects every cell below the pads, corners and I/O
fillers again after leaving out the standard cells.

The router's wires were clean all along. A KLayout script (not kept) held
the top cell's wires and fill against the pads' metal at every depth, pin
shapes apart. The wires reach the pads only on their pin shapes: the Metal3
tabs at the pads' core edge, one Metal2 pin, and the port squares over the
``pad`` pins. No blockage or change of pin access was needed.

Signal ports
------------

No routed wire or via of a signal or clock net lies above TopMetal1. An
OpenROAD script over the final DEF decoded 1,853,412 wire and via items of
0948127 and 1,859,709 of this layout, and found none on TopMetal2 or in
TopVia2. The 52 nets that the check counted were the ports themselves.
``place_bondpad`` makes each port on the bond pad's highest pin layer,
TopMetal2. The bond pad is a full stack from Metal2 to TopMetal2 with vias
at every level, so ``flow/pad_ring.tcl`` now moves each signal port to the
same 70 um square on TopMetal1. The supply ports stay on TopMetal2, and the
bond opening is unchanged.

Results
-------

============================================ ==================== ====================
item                                         before               after
============================================ ==================== ====================
Metal2 fill rectangles on pad metal          512 (35736a2)        0
fill on pad metal, other layers              0                    0
router wires on pad metal other than a pin   0                    0
LVS faults at macro edges                    540 (run 1)          0
signal wire or via items above TopMetal1     0                    0
signal ports above TopMetal1                 52                   0
router markers after detailed routing        0 (run 1)            0
============================================ ==================== ====================

By pad type the fill rectangles were 37 (IOPadIn), 59 (IOPadOut30mA), 10
(IOPadTriOut30mA), 10 (IOPadInOut30mA), 225 (IOPadIOVdd) and 171
(IOPadVdd). LVS gave 540 faults for these 512 rectangles, probably once for
each separate pad shape that a rectangle covers.

The sign-off run ``--only lvs,routing`` on this layout then passed every
item of both checks. It still failed both of them, because the pending rows
of the two faults no longer had anything under them::

    FAIL  routing   6 of 7 items passed, 718 s
            fail pending/top_layer: nothing fails under the pending row kwango:routing:top_layer: remove the row
    FAIL  lvs       28 of 29 items passed, 3313 s
            fail pending/macro/*: nothing fails under the pending row kwango:lvs:macro/*: remove the row

Both rows are removed, and the two checks were run again on the same
layout::

    PASS  routing      6 of 6 items passed, 645 s
    PASS  lvs          28 of 28 items passed, 3032 s

Routing reports 0 violations, 0 opens of 30,701 signal nets, 0 shorts and no
wire on TopMetal2. LVS reports 0 faults at every macro edge, 0 opens, 0
shorts and 0 port faults.

The routed DEF differs from that of 35736a2 in exactly the 52 port layer
lines, so the timing of sign-off run 2 stands for it. Timing and the other
checks were not run again here. The second routing run also had DRC in it,
whose decks held all four threads while LVS waited, so that run was stopped
after 12 minutes of DRC and LVS was run alone. DRC is still open. The 78 M2Fil.c markers of run 1 all lie in the pad ring,
where the fill lay on pad metal, and may have gone with it.
