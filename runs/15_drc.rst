DRC of the filled GDS
=====================

Sign-off run 1 (layout of 0948127) stopped before its DRC had finished. Its
back-end deck had marked 78 M2Fil.c spacings in our Metal2 fill and the
Pad.fR markers of the bond pads. The fill was mended in two ways. The
first version (38e26b1) took the whole pad hierarchy back into the keep-out
and went into the closing layout of ffa2264 (sign-off run 3), whose density
deck ended after 80 minutes and failed. The second version, merged in
bbd14d8, was first run with the DRC alone on the routed layout of 35736a2::

    signoff run signoff/kwango.toml --only drc --out build/signoff/drc -j 4

M2Fil.c in the fill
-------------------

The rule asks 0.42 um between Metal2 fill and drawn Metal2. Every one of
the 78 markers sat on the inner edge of a pad, for example::

    M2Fil.c  (2421.364,452.61;2415.636,452.61)/(2416,452.4;2421,452.4)
    M2Fil.c  (281.02,661.475;282.401,661.475)/(282,661.6;280.619,661.6)

The fill kept 3.1 um from the layer's own shapes, but it read those shapes
with every cell named ``sg13g2_*`` left out, so as to skip the standard
cells, and then let the pad cells back in by name. The pads' level shifters,
clamps and protection cells are subcells with names of the same kind
(``sg13g2_LevelDown``, ``sg13g2_Clamp_N15N15D`` and so on), so their Metal2
stayed unseen and fill was drawn over it. The script now leaves out the
standard cells and SRAMs by cell index, which does not reach into the pads.

Density
-------

The old fill was also short of the density rules. The density deck of
run 3 (ffa2264, first fill version) ended with 53 markers in ten rules::

    AFil.g   Activ global 32.45% [Min = 35.00%]
    GFil.g   GatPoly global 13.10% [Min = 15.00%]
    M1.j     Metal1 global 31.29% [Min = 35.00%]
    M2.j     Metal2 global 34.58% [Min = 35.00%]
    AFil.g2, M1Fil.h to M5Fil.h   47 windows of 800 x 800 um under 25%

The middle band is routed densely, and fill
that keeps 3.1 um from every wire finds little room there. The middle band is routed densely, and fill
that keeps 3.1 um from every wire finds little room there. Front-end fill
may only lie between cells, where 1.21 mm2 is free, and the Activ and
GatPoly tiles overlapped each other in 24,892 places, which breaks GFil.j.

``doc/plan.rst`` (section Fill) derives the new fill. Activ now sits under
GatPoly, 0.2 um inside it, in a tile with a plain Activ square beside, and
smaller tiles take the rest. The metals get narrow shapes along the
routing tracks, 0.6 um from wires and from each other, after a sparse first
pass. Fill starts 10 um inside the seal ring's opening, and Metal1 fill may
lie over filler cells. Tiles that start on a skewed edge are rounded onto
the 5 nm grid, since the kit's deck flags off-grid fill. Each tile keeps
half of its spacing rule inside its outline (with 10 nm to spare on the
layers whose spacing equals the rule), so tiles from different passes keep
the rules wherever they meet.

Results
-------

================================ =================== =================== ===================
figure                           before (old fill)   after, 35736a2      after, run 4
================================ =================== =================== ===================
M2Fil.c markers                  78 (run 1)          0                   0
Activ, global                    32.5%               36.50%              36.50%
GatPoly, global                  13.1%               16.48%              16.47%
Metal1, global                   31.3%               48.91%              48.85%
Metal2, global                   34.7%               43.70%              43.70%
Metal3, global                   42.9%               51.43%              51.42%
Metal4, global                   42.1%               53.02%              52.96%
Metal5, global                   38.8%               53.93%              53.97%
TopMetal1, global                41.2%               42.92%              42.66%
TopMetal2, global                42.7%               44.18%              44.18%
lowest 800 um window, Activ      24.9%               26.8%               not measured
lowest 800 um window, Metal1-5   10.7% (Metal4)      29.7% (Metal2)      not measured
highest 800 um window, metals    54.3% (Metal4)      60.1% (Metal5)      not measured
density deck markers             53 (run 3)          0                   0
fill run time                    about 2 minutes     24 minutes          22 minutes
================================ =================== =================== ===================

The global figures after the change are the density deck's own report. The
window figures and the "before" figures other than run 3's markers come
from a flat measurement of our own (800 um windows stepped by 400 um), not
from the deck.

The closing layout
------------------

Sign-off run 4 (``make signoff`` of 83f0033, ``runs/17_signoff_run4.rst``)
filled the closing layout, which is that of ffa2264, with this script and
ran the whole DRC on it. Every deck ended, and none counted a marker::

    FAIL  drc          3 of 4 items passed, 5979 s
          fail pending/*: nothing fails under the pending row kwango:drc:*: remove the row
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1292 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The front-end deck took 11 minutes, the wells deck 17, the back-end deck
13 and the density deck 56 (3,385 s), all single-threaded and side by side.
The one failure is the list's own: the DRC row of ``signoff/pending`` had
nothing left under it, and it was removed for run 5. LVS passed with the new
fill (28 of 28 items).

The extra rule sets
-------------------

The kit's extra rules come as six further decks, which the command runs
flat and single-threaded. In the run on 35736a2, sets 1, 2 and 3 ended with
no marker, after 59, 29 and 52 minutes, while sets 0 and 4 were still running
after 110 minutes and set 5 had not started. In run 3, sets 1 and 2 ended
clean and 0, 3, 4 and 5 had not ended after 80 minutes. No run could reach a
verdict with them, so ``signoff/kwango.toml`` sets ``extra_rules = false``,
which the command allows above 10,000 cells and prints on every run. A
release leaves them out at this size too. Sets 0, 4 and 5 have therefore
never been seen to end on this die.

Pad.fR
------

Pad.fR is a recommended rule of the kit (section 6.9): metal that leaves a
pad opening must run on for at least 7 um. The deck takes each metal shape
that touches the opening, and marks where the 7 um band beyond the opening's
edge is not covered. Here the bond pad's metal stack ends at the opening's
edge (the bond pad and its opening are both 70 x 70 um), and the metal that
continues into the I/O cell covers only part of that band::

    Pad.fR_M3   (399,143;469,147)
    Pad.fR_TM2  (1323,143;1393,147)

That is 88 markers a layer from Metal3 to TopMetal1 (one a bond pad), 142
on TopMetal2 and 798 pieces on Metal2, the same counts as in run 1. Both
cells are the kit's (the bond pad of the flow's platform and the kit's I/O
cells), and the sign-off command notes these markers without counting them.

Not checked
-----------

The fill was checked on the layouts of 35736a2 and ffa2264, and the kit's
extra rule sets 0, 4 and 5 have not been seen to end on either. Coupling from
fill to the signal wires is not in the extracted parasitics, which come from
the DEF. The fill's own margins were looked at with the kit's deck on five
cut-out windows (pad edge, middle band, core corner, seal ring corner, SRAM
gap), where only marks along the cut edges appeared.
