Sign-off run 7: both releases to the end, power by supply
=========================================================

Run 7 is ``make signoff`` from a clean clone of 5fa9d06, with its own
output folder and ``--record``. It rebuilt Release 1.0's routed database
and the ECO's, ran the sign-off command to its end on the ECO's
configuration and then on Release 1.0's, ran the ECO's power check alone at
the fast corner beside the first, and ran the own checks of both layouts.
No layout changed since run 6. What changed is the ``read_clear`` run of
the ECO's bench, the power by supply and the order of the runs.

Two runs side by side
---------------------

Before run 7, the two whole runs were tried side by side on run 6's build,
at 6 threads each. Their main processes grew to 9 GB each in the first half
hour and to between 14 and 20 GB two minutes later, and held 17 and 16 GB
at 49 minutes. Fifty minutes in, with the layout checks starting their own
processes, 2.4 GB of the machine's 47 GB were left, and a guard stopped the
run of Release 1.0. The two runs therefore go one after the other. The
fast-corner power run (14 minutes) and the own checks go beside the first.

The read-and-clear run
----------------------

Run 6's ``read_clear`` placed reads on the event cycles of CELLS_ACCEPTED
and FRAMES_QUEUED only, and DROP_NO_BLOCK and FRAMES_ABORTED never counted.
The bench patch now adds a section after the idle reads. Four frames of
255 cells and one of 2 cells fill the buffer in the background, one cell at
a time, up to 1,022 blocks in open frames. Between those cells the run
makes one event at a time for a counter and places a read-and-clear at a
lag from the event's anchor. The values read show which events each read
took, so the lag narrows to one cycle, and later reads are placed on it.
Buffer exhaustion comes from the long frames, and the aborts from a packet
bus soft reset while a long frame is held in its read-out with ``pb_pa``
low, both as the interface specification allows. The run also checks
CQ_LEVEL and FREE_BLOCKS where the queue and the buffer are full, and it
fails any counter that the pins can reach with no read on an event's own
cycle. The table gives run 7's log. A lag counts core cycles from the
event's anchor, the first core edge after the cell FIFO took the last word
of the cell that decides the event, to the take of the read. Events are
those made in the new section, and for CELLS_ACCEPTED and FRAMES_QUEUED
those of the whole run.

================ ============== ================== ========
counter          lag (cycles)   same-cycle reads   events
================ ============== ================== ========
CELLS_ACCEPTED   3              25                 1864
FRAMES_QUEUED    6              3                  368
FRAMES_SENT      24             2                  11
DROP_PARITY      3              2                  3
DROP_RUNT        3              2                  3
DROP_LONG        3              2                  3
DROP_OAM         3              2                  6
DROP_DISABLED    3              2                  3
DROP_CRC         5              2                  3
DROP_ZERO        5              2                  3
DROP_CPI         5              2                  3
DROP_LENGTH      5              2                  3
DROP_OVERSIZE    3              4                  5
DROP_NO_BLOCK    3              2                  3
DROP_CQ_FULL     6              2                  3
FRAMES_ABORTED   out of reach   0                  2
================ ============== ================== ========

FRAMES_ABORTED is out of reach at the pins. The abort counts 4 core cycles
after the CONTROL write takes effect, and the earliest read-and-clear after
that write takes its value 54 core cycles after the write's last bit (50 ns
SCLK, 100 ns with ``spi_cs_n`` high, then 8 command bits). The run reads
there, and the read holds the event. FRAMES_SENT is timed from its frame's
last cell, so its lag holds only for 20-byte frames on an idle packet bus,
with the filler cells paused while a read is aimed.

Each new check was seen to fail on a bad RTL patch, built from the pristine
sources with the bad patch in place of ``eco/rtl.patch``:

========================================== ========== =================================================
bad RTL patch                              errors     first lines
========================================== ========== =================================================
DROP_NO_BLOCK loses its same-cycle event   10         lag of DROP_NO_BLOCK: an event 130 core cycles
                                                      before a take was left and one 121 cycles before
                                                      was taken
DROP_PARITY loses its same-cycle event     10         no read-and-clear of DROP_PARITY met an event of
                                                      it in the same core cycle
DROP_CRC loses its same-cycle event        15         lag of DROP_CRC: an event 3170 core cycles before
                                                      a take was left and one 6 cycles before was taken
DROP_CQ_FULL loses its same-cycle event    11         DROP_CQ_FULL: read-and-clear with the counter
                                                      quiet reads 0, 7 events were held
FRAMES_SENT loses its same-cycle event     9          lag of FRAMES_SENT: an event 350 core cycles
                                                      before a take was left and one 25 cycles before
                                                      was taken
no clear of FRAMES_ABORTED on read         2          FRAMES_ABORTED: read-and-clear reads 2 with 1
                                                      events made since the read before
FRAMES_ABORTED loses its same-cycle event  0 (passes) out of reach at the pins, as above
========================================== ========== =================================================

The section adds about 360 us of simulated time, most of it to exhaust the
buffer. The other six runs end at the same simulated time and with the same
summary lines as in run 6. Seeds 2 to 4 and a 10 ns core clock passed on a
development build of the bench patch, not on the final one.

Power by supply
---------------

``make power-by-supply`` splits the ECO's power (``scripts/power_by_supply.py``)
from its sign-off run at the typical corner and the run of
``signoff/kwango_eco1_fast.toml`` at the fast one. The pad cells count to
IOVDD and every other instance to VDD. The fast run took 15 minutes,
beside the ECO's whole run, and ends ``SIGNOFF PARTIAL`` with its power
check passed (``power_mw`` 75.517), which is the only figure it records in
``signoff.csv``.

======================================== ============ ============
supply and case                          typical      fast
======================================== ============ ============
VDD, workload                            14.52 mW     17.73 mW
VDD, SRAMs at the datasheet's energy     16.98 mW     20.68 mW
IOVDD, workload                          45.83 mW     57.79 mW
IOVDD, every pin at its highest rate     193.61 mW    239.39 mW
both supplies, ``power_mw``              60.35 mW     75.52 mW
======================================== ============ ============

The kit's SRAM Liberty views give an access a few fJ (0.14 mW for all ten
at the typical corner), while the kit's datasheets give 118, 62 and 34 pJ
an access for the 1024 x 64, x 32 and x 16 macros. Counted from each
macro's ``A_MEN`` duty in the workload (2.1 to 4.6 million accesses a
second), the datasheet gives 2.61 mW at the typical corner and 3.22 mW at
the fast one. The IOVDD worst case scales each signal pad's measured power
by the ratio of its pin's highest toggle rate to the workload's (100
million a second for the packet bus outputs and ``cb_clav``, 200 million
for ``pb_clk_out``). ``pb_pa`` never toggles in the workload and takes the
highest energy a toggle of an input pad. The workload counts 48 million
toggles a second at the ``spi_miso`` pad pin, more than its driver can make
(its data input toggles 45,000 times a second), because the pin's changes
are counted while the driver is off. That rate is kept. The
``tests/cases/power_by_supply`` case passes run 6's ECO run and fails on a
report without ``pad_power_mw``, on an activity line that cannot be read
and on an instance table that does not add up to the report.

The ECO's run
-------------

The ECO's run took 115 minutes, with the fast power run beside it for the
first 15 and the own checks of both layouts for the first 22, and ends as
run 6's did::

    PASS  lock, design, size, structure, equiv, crossings, antenna, frozen,
          placement, bench, grid, rtl, parasitics, routing, coverage,
          corners, gatesim, clocks, constrained, sdc, macros, power, ir,
          mutants, lvs, drc, goals, exceptions
    N/A   rebuilt, levels, faults, record (15 figures written)
    OPEN  electrical   capacitance of u_pad_pb_clk_out/pad 1.039e+04 fF and
                       u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  slack        output_setup/func/slow_1p08V_125C: -0.26297 ns,
                       u_core.u_ingress.cb_clav$_DFF_PN0_/Q to cb_clav
    SIGNOFF OPEN kwango_eco1 (not signed off): 28 passed; open: slack, electrical

Every figure equals run 6's: setup at registers +0.081 ns, hold +0.038 ns,
static drop 0.15% and 0.10%, power 60.35 mW, 3.7037 Mcell/s, coverage
99.6% of lines and 99.3% of branches, mutants 29 of 30 and 19 of 20 with
the same survivors (27 and 105), LVS 28 of 28, no counted DRC marker, and
the frozen goals at 0 moved, 9 added, 0 removed and 31 rerouted. The seven
bench runs took 34.9 s together, ``read_clear`` 4.6 s of them. The own
checks of the ECO layout pass: the clock report in both modes at the three
corners (insertion 1.755 and 0.758 ns, skew 0.397 and 0.166 ns), the
TopMetal2 spacing (439 polygons), the scan flush of all eight chains and
the four-state reset check of the patched RTL.

Release 1.0's run
-----------------

Release 1.0's run started when the ECO's had ended, took 110 minutes and
ends ``SIGNOFF OPEN`` with 28 checks passed, on the same two misses as the
ECO's and as run 5. Every figure equals run 5's: setup -0.263 ns at
``cb_clav`` and +0.081 ns at the registers, hold +0.038 ns, static drop
0.15% and 0.10%, 60.35 mW, six bench runs in 37.4 s, gate simulation 12 of
12, mutants 29 of 30 and 19 of 20, coverage 99.6% and 99.3%, LVS 28 of 28
and no counted DRC marker. Its own checks pass (clock report, TopMetal2
spacing, scan flush, four-state reset), and so does the ECO's timing
against it::

    eco_timing: 9 new cells reach 686 endpoints; 31 changed nets reach 29 more
    func slow_1p08V_125C setup: 24408 endpoints, worst -0.2630 -> -0.2630 ns;
        fan-out 686 (586 moved over 0.02 ns); behind changed nets 29 (6 lost
        over 0.02 ns); others: largest change 0.0178 ns, 0 lost more than 0.02 ns
    eco_timing: PASS

``make signoff`` ended with status 0 after 4 hours and 10 minutes.

Hand-off views
--------------

``make handoff`` on run 7's ECO layout took 62 s. Against the views of run
6, the netlists, LEF, both constraint files, the three Liberty models and
the pad list are the same byte for byte. The three SPEF files differ only in
their ``*DATE`` line, and the GDS only in its time stamps: KLayout's
``strmcmp`` finds no difference between the two GDS files.

Open and unchecked
------------------

- Both releases stay ``SIGNOFF OPEN`` on the load of two pads and the
  ``cb_clav`` output budget (``signoff/pending``).
- A fault that loses only FRAMES_ABORTED's event in the cycle of its
  read-and-clear passes the bench, since no read at the pins reaches that
  cycle.
- The SRAM power at the datasheet's energy rests on reading its figure in
  uW/MHz as the energy of a clock edge with the macro enabled.
- The IOVDD worst case is a scaling of measured power, not a simulation
  with every pin toggling.
- The fast corner's leakage is at -40 C (0.04 mW in all). A die at 125 C
  leaks more, and its power was not measured.
- The kit's extra DRC rule sets 0, 4 and 5 were not run.

