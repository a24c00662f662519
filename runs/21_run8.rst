Run 8: the kit's extra DRC rule sets, power at 125 C, read_clear at more seeds
==============================================================================

Run 8 is a set of sign-off runs on Release 1.1's layout as 0a1a8d8 builds
it. ``make eco-gds eco-synth`` in an empty ``build/`` rebuilt Release 1.0's
routed database and the ECO's in 29 minutes, and both DEF files are the same,
byte for byte, as run 7's. The runs below each have their own configuration
and output folder, and none changes the layout, the RTL or the locked files.
The sign-off command was started by hand on that build for each of them,
with the arguments that the new make targets give, since the targets' own
commit changed the Makefile and so, by content, the stamps of the layout
steps; ``make drc-extra``, ``make eco-read-clear-seeds`` and ``make
signoff`` repeat them from committed files.

The kit's extra DRC rule sets
-----------------------------

``signoff/kwango_eco1_drc.toml`` takes every setting of the ECO's
configuration but two: ``decks.extra_rules = true``, and a patience of 12,
which gives each deck 36 hours before the command's time-out. The ECO's
settings now stand in ``signoff/kwango_eco1_common.toml``, which both
files include, since an including file may not set again what an included
one sets; ``signoff/kwango_eco1.toml`` keeps its patience of 4 and leaves
the extra rules out, and its merged settings are the same as before. The
run, on the filled GDS that ``make eco-gds`` built::

    signoff run signoff/kwango_eco1_drc.toml --only drc --out build/signoff/kwango_eco1_drc -j 4 --record

The command first held the GDS to the database and wrote the flat copy that
the decks read (09:52 to 10:13). On a die of over 1 mm2 it runs the kit's
main deck in three parts (wells, front end and back end, the last two in
tiles on two cores), its density deck, and the extra deck cut into six sets
by rule, each on one core. It runs at most four of the main and extra decks
at a time, and its core count (``-j 4``) held it to four decks in all, the
density deck among them. ``make drc-extra`` gives ``-j 8``, which lets the
density deck run beside four others. The machine's memory was never short:
the decks held 0.7 to 3.9 GB each, and no more than 15 GB of the 47 were in use, with CI and the other runs of run 8 beside them.

========= ================================== ======== ============ =======
deck      rules                              started  time         markers
========= ================================== ======== ============ =======
extra4    LU.c, LU.c1                        10:13    239 min,     \-
                                                      stopped
extra0    the other 179 extra rules (seal    10:13    239 min,     \-
          ring, implants, contacts, wells,            stopped
          devices, pads and more)
extra1    LU.a                               10:13    1,724 s      0
density   the density rules                  10:13    3,524 s      0
extra2    LU.d                               10:42    1,525 s      0
extra3    LU.d1                              11:08    1,225 s      0
extra5    88 metal, via and slot rules       11:12    840 s        0
wells     main deck, nwell and nbulay        11:26    1,046 s      0
front     main deck, front end               11:28    655 s        0
back      main deck, back end                11:39    843 s        0
========= ================================== ======== ============ =======

Each deck that ended wrote its markers' database. The back end's holds the
1,292 Pad.fR markers where the kit's bond pad meets its I/O cell (798 on
Metal2, 88 on each of Metal3 to TopMetal1, 142 on TopMetal2), the same as in
run 4, which the command notes and does not count; every other database
that ended is empty. The extra sets 1, 2, 3 and 5, the density deck and the
main deck thus end clean on Release 1.1.

Extra sets 0 and 4 had not ended after 239 minutes each (10:13 to 14:12),
and the run was stopped then so that the work could land; the command had
run for 260 minutes. Neither set wrote a marker database, and in the flat
mode the command sends the deck's own log to ``/dev/null``, so how far they
had come is not known. The drc check of this configuration therefore has no
verdict, and extra sets 0 and 4 have still not been seen to end on this die.
No set that ended found a marker, so no rule is listed in
``signoff/pending`` for this configuration, and the released layout is
unchanged.

In the run on 35736a2 (``15_drc.rst``), under another cut of the same deck,
two sets had not ended after 110 minutes. Here the two longest ran 239
minutes, single-threaded, and the command cuts the deck by rule, so neither
can be split further from the project's side. With the layout rebuilt (29
minutes) and the command's preparation (21 minutes), a working run would
need these two sets to end within about seven hours, and this run gives no
sign that they can; it is not repeated.


Power at the slow corner
------------------------

``signoff/kwango_eco1_slow.toml`` runs the ECO's power check at
``slow_1p08V_125C`` (1.08 V core, 3.0 V I/O, 125 C)::

    signoff run signoff/kwango_eco1_slow.toml --only power --out build/signoff/kwango_eco1_slow -j 2 --record

    PASS  power        6 of 6 items passed, 819 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=48.203

It took 14 minutes beside the extra DRC run, and a second run into its own
folder gave the same ``power_mw`` (48.2025), which is the row in
``signoff.csv``. The first run's ``--record`` left ``signoff.csv`` without 13
of Release 1.0's rows, which the command keeps by its own rules for every
name but the run's; the file was taken back to run 7's and the second run
recorded into it, which kept every row. What removed the rows is not known.

``make power-by-supply`` now takes the three runs (run 7's ECO run at the
typical corner, its fast run, and this one) and ends with a column for each::

    summary, mW
      corner                       typ_1p20V_25C   fast_1p32V_m40C   slow_1p08V_125C
      power_mw, both supplies             60.350            75.517            48.203
      VDD                                 14.516            17.730            12.257
      VDD, SRAMs by sheet                 16.982            20.679            14.173
      VDD leakage                          0.015             0.035             0.083
      IOVDD                               45.834            57.787            35.946
      IOVDD leakage                        0.000             0.000             0.000
      IOVDD worst                        193.612           239.386           154.736

At 125 C the die leaks 0.083 mW from VDD: 0.046 mW in the ten SRAMs, whose
Liberty leakage equals their datasheets' figure at 1.08 V and 125 C (5.23,
2.61 and 1.31 uW for the 1024 x 64, x 32 and x 16 macros), and 0.037 mW in
the standard cells. That is under 1% of the core's power, and the slow
corner's dynamic power is the lowest of the three, so the supply design's
worst case stays the fast corner (20.68 mW from VDD, 239.4 mW from IOVDD).
The kit's pad views give the pad cells no leakage, so the IOVDD leakage is
unknown, not zero.

The read_clear run at more seeds
--------------------------------

``signoff/kwango_eco1_seeds.toml`` adds the ECO's bench a second time as an
extra bench with four runs: ``read_clear`` at seeds 2, 3 and 4, and at seed
1 with a 10 ns core clock. The sign-off command runs an extra bench in its
coverage and mutant checks, not in its bench check (a first run with
``--only bench`` ran only the design's seven runs, and passed), and its
coverage check fails unless every run of every bench passes::

    signoff run signoff/kwango_eco1_seeds.toml --only coverage --out build/signoff/eco1_seeds -j 6 -v

    PASS  coverage     3 of 3 items passed, 756 s
            pass lines: 99.625 % (at least 90), 1063 of 1067 covered
            pass branches: 99.27 % (at least 90), 408 of 411 covered

Each of the four runs ends ``BENCH PASS`` with 0 errors, in 6.3 to 7.0 s.
Same-cycle reads by counter, from the runs' ``read_clear event cycle``
lines (seed 1 is the design's own run in the same check):

================ ==== ====== ====== ====== ====== =========
counter          lag  seed 1 seed 2 seed 3 seed 4 10 ns
================ ==== ====== ====== ====== ====== =========
CELLS_ACCEPTED   3    25     25     25     22     28
FRAMES_QUEUED    6    3      6      4      9      2
FRAMES_SENT      24   2      2      2      2      2
DROP_PARITY      3    2      2      2      2      2
DROP_RUNT        3    2      2      2      2      2
DROP_LONG        3    2      2      2      2      2
DROP_OAM         3    2      2      2      2      2
DROP_DISABLED    3    2      2      2      2      2
DROP_CRC         5    2      2      2      2      2
DROP_ZERO        5    2      2      2      2      2
DROP_CPI         5    2      2      2      2      2
DROP_LENGTH      5    2      2      2      2      2
DROP_OVERSIZE    3    4      4      4      4      4
DROP_NO_BLOCK    3    2      2      2      2      2
DROP_CQ_FULL     6    2      2      2      2      2
FRAMES_ABORTED   \-   \-     \-     \-     \-     \-
================ ==== ====== ====== ====== ====== =========

The lags are in core cycles and the same in every run. FRAMES_ABORTED is out
of reach in every run: the earliest read-and-clear after the CONTROL write takes its
value 54 core cycles after the write's last bit at 9.434 ns, and 51 at
10 ns, while the event comes 4 cycles after the write takes effect. Each run
checked every packet (353 to 368) against the model with none cut, 82
frames delivered and sent after the buffer exhaustion, and 2 aborted. The
coverage figures equal the ECO's own in run 7, so the extra runs reach no
line that the design's bench does not.

CI in two lanes
---------------

``make ci`` (``scripts/ci_lanes.sh``, which ``.ci/run`` calls) now runs its
targets in two lanes side by side, each pinned to its own cores, and
counts each target as its own pass or fail. The function lane runs the
sign-off command's lock, design, bench, coverage and mutant checks with ten
cores. The sign-off command gives each simulator build four cores and the
mutants' model proof one, and holds a tool back until its cores are free:
at eight cores the mutants' bench build waited for the bench's, about 7.7
minutes in the local CI run on 23a4898, and the
checks took 1,214 s. At ten both builds start at once, and a run of the
same checks on a clean clone of 0a1a8d8 took 734 s with the same results
(the same two surviving mutants, 27 and 105). The layout lane runs
synthesis, floorplan, placement, the floorplan and constraint checks, early
sign-off, equivalence, the four-state reset check and, new in CI, the
patched copy's testbench (``make eco-function``) on the other five cores.
Every tool keeps its thread count, so placement repeats exactly.

CI on a clean clone of 7674e5d, with an empty ``build/`` and an empty
``HOME``, beside the extra DRC run on three to four cores::

    function lane on cores 0,1,2,3,4,5,6,7,8,9: function
    layout lane on cores 10,11,12,13,14: synth floorplan place check-floorplan check-constraints early equivalence reset-x eco-function
    10 passed, 0 failed
    939.08 s

A second clean clone, of 9af5cf2 (the same code, with documents changed),
ran while only the two longest extra DRC sets were left, on two cores::

    10 passed, 0 failed
    854.82 s

================= ====== ======
target            first  second
================= ====== ======
function          694 s  671 s
synth             6 s    6 s
floorplan         10 s   7 s
place             42 s   27 s
check-floorplan   50 s   51 s
check-constraints 14 s   12 s
early             62 s   61 s
equivalence       7 s    7 s
reset-x           0 s    1 s
eco-function      747 s  682 s
================= ====== ======

CI took 15.7 and 14.2 minutes, against about 22 before, with the patched
copy's testbench added. The layout lane ends last: its first eight targets take
about 3 minutes, and ``eco-function`` then takes 682 to 747 s, most of it in its
own simulator build on four cores, which the sign-off command caps at four.
Without it CI would end with the function lane, at about 12 minutes. The
machine was not idle in either run: the extra DRC run held three to four
cores in the first and two in the second, among those that the lanes were
pinned to.


Open and unchecked
------------------

- Both releases stay ``SIGNOFF OPEN`` on the load of two pads and the
  ``cb_clav`` output budget (``signoff/pending``), as in run 7.
- A fault that loses only FRAMES_ABORTED's same-cycle event passes the
  bench at every seed run here.
- The SRAM power at the datasheet's energy rests on reading its figure in
  uW/MHz as the energy of a clock edge with the macro enabled. The IOVDD
  worst case is scaled, not simulated, and the pads' leakage is not in the
  kit's views.
- The kit's extra DRC rule sets 0 (179 rules) and 4 (LU.c and LU.c1) ran
  239 minutes on Release 1.1 without ending and were stopped; the drc check
  with the extra rules has no verdict. Sets 1, 2, 3 and 5 end clean.
