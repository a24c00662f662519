Figures of the closing layout
=============================

Run 9 rebuilt the closing layout from committed files and ran the project's
own report scripts on it, so that every measured figure in the plan, the
design review and the integration notes is that of the closing layout and
names its run. No RTL, constraint, flow script, layout, limit or pending row
changed. The sign-off command was not run: its figures below are those of
sign-off run 7, whose reports hold the same routed DEF files.

What was run
------------

At ac243ca, with ``build/`` a link to an empty folder:

==================================================== ========== ============================
command                                              time       result
==================================================== ========== ============================
``make route``                                       2 min      Release 1.0's routed DEF
``make -j 2 gds eco-synth eco-gds``                  21 min     both filled GDS files and
                                                                the ECO's routed DEF
``make check-floorplan``                             42 s       all targets met
``make own-checks eco-own-checks``                   23 min     all pass, both releases
``make handoff``, ``make handoff RELEASE=1.0``       2 min      the views of both releases
``scripts/compare_liberty.py``, three corners        seconds    see Hand-off views
==================================================== ========== ============================

A first ``make -j 2 gds eco-synth eco-gds`` in the empty folder, without
``make route`` ahead of it, stopped in the flow's floorplan step, which
found no synthesized database. Under ``-j 2`` the flow's synthesis and
floorplan steps can run side by side; ``make signoff`` builds the route
first, and the rebuild was started again that way.

Both routed DEF files are the same, byte for byte, as run 7's::

    cbf545b62edad79b63805c8326183cad2139f995f6104f054aad280be34419c4  build/kwango/final.def
    83e15e753263603261bb6138597dc2a0c3bbe562ba59e0414ad80468b72b80a5  build/kwango_eco1/final.def

The routed netlist of Release 1.0 is the same too. The filled GDS files
differ from run 7's only in their time stamps: KLayout's ``strmcmp`` finds
no difference in either release. The clock reports of both layouts, in both
modes at the three corners, are the same as run 7's line for line. The
hand-off views of Release 1.1 are the same as run 7's byte for byte but the
``*DATE`` line of each SPEF file, and the pad list of each release equals
``doc/pad_list.rst``.

The own checks give, for each release: the clock report passes in both
modes at the three corners (insertion 1.755 ns slow, 1.115 typical and
0.758 fast; skew 0.397, 0.248 and 0.166 ns; SRAM advance 0.345 to 0.921,
0.221 to 0.587 and 0.148 to 0.396 ns), the TopMetal2 spacing check passes
over 439 polygons (430 wider than 5 um), the scan flush finds 0 bits wrong
in chains of 1,283 (five), 1,221, 66 and 121 flip-flops. The ECO's own
checks also run the four-state reset check of the patched RTL, which
passes; that of Release 1.0's RTL (``make reset-x``) was not run here. The floorplan check on the placed
design gives a starting utilization of 54.0% (557,240 um2 of cells), 56.1%
with each scan flop at its own size, and the same eight chains. The
router's final report counts 29,517 standard cells (697,484 um2) in
Release 1.0 and 29,526 (697,573 um2) in Release 1.1, fill and the seven
antenna diodes aside. The global route ends, after the repairs, with 9
gcell edges over the adjusted capacity by 10 tracks, each with free
tracks (11 by 11 after its first pass), and detailed routing with 0
violations.

Figures that changed in the documents
-------------------------------------

"Run 7" is sign-off run 7's timing, routing, LVS and DRC reports of the same
DEF, "bus plan" the bus plan's measurement with sign-off run 3's extraction
of the same DEF, and "run 9" this run.

================================ ============================ ================================= ====================
figure (document, section)       before (source)              after                             source of the after
================================ ============================ ================================= ====================
SRAM advance, slow (plan,        0.36 to 0.69 ns (clean       0.345 to 0.921 ns                 run 9 clock report
Memories; Clock tree)            rebuild)
worst SRAM read and core_clk     +1.58 ns, 7.69 ns clock to   +1.548 ns, 7.68 ns clock to       run 7
path (plan, Memories)            output (clean rebuild)       output, ``map_capture[12]``
worst hold (plan, Memories)      +0.07 ns (clean rebuild)     +0.038 ns; +0.080 ns into a       run 7
                                                              macro
scan chain lengths (plan, Scan;  clean rebuild; 35736a2       1,283 x 5, 1,221, 66, 121 (the    run 9 floorplan
integration notes, Scan and      (integration notes)          same figures)                     check and scan flush
test mode)
scan flush (plan, Scan;          clean rebuild; "the routed   0 bits wrong in both releases     run 9, run 7
integration notes)               netlist"
port slacks (plan, Port timing;  clean rebuild, router's      sign-off column added: cb_clav    run 7, bus plan
review R9 to R11)                report: cb_clav -0.60,       -0.263, cell bus +0.08, packet
                                 packet bus +1.26/+0.33,      bus +1.44/+0.32, pb_pa +0.28/
                                 pb_pa -1.49 (not valid)      +1.02, SPI +23.04/+20.83
cb_clav path (plan, Port         0.21 + 0.42 + 0.19 + 4.50    0.15 + 0.36 + 0.15 + 4.31 ns      run 7
timing)                          ns (clean rebuild)
pin slack table (integration     sign-off run 3               sign-off run 7, same figures      run 7
notes, Timing at the pins)
cb_clav open item (integration   sign-off run 3               sign-off run 7, same -0.263 ns    run 7
notes, Open items)
standard-cell area after         709,488 um2, 23.5% (clean    697,484 um2, 23.1%                run 9 router's
routing (plan, Core and die)     rebuild)                                                       final report
starting utilization (plan;      53.9% / 56.1% (CQ 48         54.0% / 56.1% (earlier figure     run 9 floorplan
RTL freeze)                      placement)                   kept beside it)                   check
global route overflow (plan,     7 edges by 8 tracks (clean   9 edges by 10 tracks (11 by 11    run 9 global route
Rows and channels; review R12)   rebuild)                     at the first global route)        log and congestion
                                                                                                report
bus lengths and slacks (plan,    not measured                 longest routed net and setup/     bus plan
Bus plan)                                                     hold for five of nine buses
word broadcast crossing (plan,   estimate only                120 repeaters, 13.7 mm of         bus plan
Word broadcast)                                               TopMetal1 over the macros,
                                                              +4.54/+0.21 ns
where the units sit (plan)       plan only                    four departures listed            bus plan
core clock insertion, skew,      1.738/0.363, 1.107/0.234,    1.755/0.397, 1.115/0.248,         run 9 clock report
three corners (plan, Clock       0.749/0.154 ns (clean        0.758/0.166 ns
tree)                            rebuild)
TopMetal2 spacing (plan, Power   439 and 430 polygons (clean  the same counts, both releases    run 9
grid)                            rebuild)
filled densities (plan, Fill)    not given                    Activ 36.50%, GatPoly 16.47%,     run 7 density deck
                                                              metals 43.70 to 53.97%
repair and tree buffers (plan,   9,321 (clean rebuild)        8,671: 410 clock buffers, 1,582   run 9 router's
Sizes)                                                        clock inverters, 4,860 repair     final report
                                                              buffers, 1,819 repair inverters
standard cells after routing     30,065 (clean rebuild)       29,517; 29,526 in Release 1.1     run 9 router's
(plan, Sizes; RTL freeze)                                     (30,065 kept beside it)           final report
cells at synthesis, closing      not given                    20,491 (20,393 standard cells,    run 9 synthesis
layout (plan, RTL freeze)                                     507,452 um2), 7,823 registers
LVS, routing, slack, density     run 3 or run 4               last in run 7, both releases      run 7
(review C5 to C7)
model difference between         "at most 6 ps", no run       6.3 ps slow, 3.5 typical, 1.9     run 9
releases (integration notes,     record                       fast, all in spi_sclk's minimum
Hand-off views)                                               period
================================ ============================ ================================= ====================

The clean rebuild's figures stay in the plan only where they explain a
decision: the ``cb_clav`` and ``pb_pa`` rows of the port table (the column
of the router's report, which led to the layout flow's clock for ``pb_pa``),
and the SRAM advance and skew of the tighter slew aim. The README's figures
agree with the documents and did not change.

Hand-off views
--------------

``scripts/compare_liberty.py`` pairs every value of the two releases' timing
models by pin, related pin, timing type, table and place, and gives the
largest difference::

    slow: 10290 values, 1180 differ; largest difference 6.3 ps at pin spi_sclk,
          related pin spi_sclk, minimum_period rise_constraint: 3.97141 against 3.9777
    typ:  9802 values, 1294 differ; largest difference 3.5 ps (the same entry)
    fast: 9813 values, 1108 differ; largest difference 1.9 ps (the same entry)

The script fails on a pair whose tables differ and on a file with no table
(``tests/cases/compare_liberty/run.sh``, which passes: it failed on a model
with one table taken out and on an empty library, and gave the 2.0 ps of a
good pair).

Not run again
-------------

- The sign-off command. Its slacks, LVS, routing, DRC, density and power
  figures in the documents are sign-off run 7's (run 8's for the slow
  corner's power and the extra rule sets), on the same DEF files.
- ``scripts/bus_plan.tcl``, which needs the sign-off run's extraction. Its
  figures are those of sign-off run 3's extraction of the same DEF. The
  cell FIFO to parse bus, the word stream north and the descriptor push and
  pop are not covered by it and stay not measured.
- The drawn densities without fill (plan, Fill), measured once on 35736a2.
- The comparison of the timing models with flat timing (integration notes,
  Hand-off views), made once on 35736a2 with no committed script.
- ``scripts/buffer_report.tcl``, which sorts the added cells by cause (run
  record Repair and clock buffers); the plan gives the router's own count.

The interface specification holds no measured figure and did not change.
``signoff run signoff/kwango.toml --only lock`` passes after these changes.
