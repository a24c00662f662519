Release 1.2 laid out afresh
===========================

Release 1.1 had two faults at the pins, both seen in a zero-delay
simulation of its RTL, and both needing RTL changes in a design that had
been laid out. We made one patch for both (``eco/release_1_2/``, applied
after the Release 1.1 patches to a copy of the frozen sources) and laid the
result out afresh with the same flow, because the second fix adds 1,152
flip-flops, far more than a netlist patch on the routed database can place.

Causes and fixes
----------------

A CB or PB soft reset changed ``cb_clav`` and the packet bus outputs at a
``core_clk`` edge. The soft-reset levels are ``core_clk`` registers, and they
fed the asynchronous input of the bus side's ``reset_sync``, which passes an
assertion straight through to the registers of ``cell_ingress`` and
``packet_egress``. ``bus_reset_sync`` now takes each level through two
flip-flops on the bus clock. The synchronized level (``idle``) makes
``cb_clav`` load 0 and ``packet_egress`` stop taking words at the next edge,
and the domain's reset asserts one edge later, when those registers already
hold their reset values. ``rst_n`` still clears everything at once.

``cb_clav`` fell for an edge or two after a CLOSE while cells arrived back
to back. A close holds the next cell while the back end drains, 4 to 6 core
cycles, and the 64-word cell FIFO had about one word of margin above the
``cb_clav`` reserve (up to 55 words, which a sender that takes the edge of
word 0 as a permit needs) and the synchronizers' lag (about 8 words). The
cell FIFO now holds 128 words, a margin of about 65 words, or a hold of
about 68 core cycles at the full rate. With 128 words the write side's
Gray decode, subtraction and 128-way word enable missed ``cb_clk`` by
0.74 ns at synthesis, so the read pointer is decoded into a register of its
own on the write side (``READ_POINTER_STAGE``), one more cycle of lag in
the free count.

ID reads 4B530003.

Bench
-----

Two runs were added, and both fail on the Release 1.1 RTL (seed 1, the
bench of 13666ec):

=============== ============================================ =================================
run             Release 1.1 RTL                              Release 1.2 RTL
=============== ============================================ =================================
``bus_resets``  8 errors: ``cb_clav`` changed at a core_clk  0 of 91,842 comparisons at
                edge at CONTROL 1, 3, 5 and 7, the packet    core_clk edges differ; 6 resets,
                bus outputs at 2, 3, 6 and 7                 5 packets cut
``close_rate``  53 closes in 1,680 cells: 30 edges with      0 and 0; 3.704 Mcell/s
                ``cb_clav`` low while a cell waits, 5 at
                word 1
=============== ============================================ =================================

For example, on the Release 1.1 RTL::

    ERROR 170846.3 ns: cb_clav changed from 1 to 0 at the core_clk edge at 170846.3 ns, 1.3 ns after the last rising edge of cb_clk
    ERROR 177742.6 ns: packet bus outputs changed at the core_clk edge at 177742.6 ns, 4.9 ns after the last rising edge of pb_clk: pb_data 5213 to 0000, pb_enb_n 0 to 1, ...

A longer ``close_rate`` (68 closes in 2,540 cells) gave 41 low edges and 7
waits at word 1 on the Release 1.1 RTL. A probe on the reassembly unit's
hold signal in that version found the longest hold between cells to be 6
core cycles with the patch. The probe reached inside the design, which the
sign-off design check refuses and the netlist simulations cannot build, so
the bench does not keep it. The ``errors`` run's overflow burst now sends
four cells and 20 words of a fifth to fill the 128-word FIFO.

Layout
------

Synthesis gives 22,882 cells with 8,996 registers (20,491 and 7,823 for
Release 1.0). The first placement on Release 1.0's core started at 55.4%
and failed the floorplan check's 53% +/- 2. The core grows inside the same
die to 1,978.08 x 2,770.74 um (``flow/release.mk``), which starts at 54.1%,
with about 13 um between the core ring and the pads. The rest of the flow
is Release 1.0's, unchanged. From synthesis to the routed database took
about two minutes of the flow's own time. Global routing ended its first
pass with 8 gcell edges over the adjusted capacity by 8 tracks and, after
the repairs, with 4 edges by 4 tracks, each with free tracks; detailed
routing ended with no violation.

Sign-off run 10
---------------

``make signoff`` at 13666ec, in the build folder that had laid the layout
out (its routed DEF was built from the same committed files earlier in the
session), ran the whole sign-off command on ``kwango_release12``, the power
runs at the fast and slow corners, the own checks and the power by supply::

    PASS  bench        15 of 15 items passed, 2197 s
    PASS  coverage     3 of 3 items passed, 2262 s
    PASS  gatesim      18 of 18 items passed, 3120 s
    PASS  mutants      2 of 2 items passed, 3408 s
    PASS  lvs          28 of 28 items passed, 3444 s
    PASS  drc          3 of 3 items passed, 5181 s
    OPEN  electrical   13 of 19 items passed, 2682 s
    OPEN  slack        41 of 42 items passed, 2684 s
    SIGNOFF OPEN kwango_release12 (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

The two open checks are the listed misses of Release 1.0, on the new
layout: ``cb_clav`` misses its output budget by 0.257 ns at the slow corner
(0.263 in Release 1.1), and ``spi_miso`` and ``pb_clk_out`` see 10.35 and
10.39 pF. The other figures, against those that the sign-off command
recorded for Release 1.1 in runs 7 and 8 (``signoff.csv``):

================================ =================== ===================
figure                           Release 1.1         Release 1.2 (run 10)
================================ =================== ===================
cells at synthesis               20,508              22,836
standard-cell area routed        697,611 um2         809,943 um2
wire length                      2.55 m              2.97 m
worst hold                       +0.038 ns           +0.064 ns
power, typical                   60.35 mW            63.32 mW
power, fast / slow               75.52 / 48.20 mW    79.12 / 50.96 mW
mutants, all / control           29/30, 19/20        28/30, 19/20
sustained rate                   3.7037 Mcell/s      3.7037 Mcell/s
================================ =================== ===================

Coverage is 99.6% of lines and 99.3% of branches, and static IR drop 0.18%
on VDD and 0.16% on VSS.

The own checks pass: the clock report at three corners in both modes
(core clock insertion 1.569 ns slow, 0.995 typical, 0.676 fast; skew 0.353,
0.223 and 0.147 ns), the TopMetal2 spacing check over 441 polygons, the scan
flush with 0 bits wrong in chains of 1,284 (five), 2,387, 68 and 121
flip-flops, and the four-state reset check of the patched RTL. The DRC
deck's 1,292 Pad.fR markers, where the kit's bond pad meets its I/O cell,
are noted and not counted, as in Release 1.0. ``make release-handoff``
then wrote the views of Release 1.2 in 44 s, with the pad list equal to
``doc/pad_list.rst``.

Mutants
-------

The sign-off mutant check passes: of the mutants drawn across the design,
26 were caught, 2 hung (caught), 1 was proved equivalent and 2 survived; of
the control draw, 19 were caught, 1 was proved equivalent and 1 survived.
None of the three survivors can be told apart from the design at the pins:

- Survivor 19 holds bit 0 of ``words_reserved`` in ``cell_ingress`` at 1,
  which rounds an even reserve up by one word, so ``cb_clav`` can fall one
  word earlier as the FIFO fills. With 128 words the FIFO never comes within
  about 65 words of the reserve in function, and after the table
  initialisation, where a sender that ignored ``cb_clav`` can have filled
  it, the interface specification lets ``cb_clav`` rise at any point once
  there is room. No rule of the specification separates the two.
- Survivor 27 inverts bit 9 of the context bank 0 address ahead of the
  initialisation multiplexer (pin ``A_ADDR[9]`` of ``u_ctx0``), so every
  read and write of bank 0 outside the table initialisation goes to the
  entry 512 away. The initialisation writes every entry with the same
  value, so the bank is only permuted, and every later access sees the
  same permutation.
- Survivor 106 holds the value assigned by ``access_busy <= 1'b0`` at 0,
  which it already is.

What was not run
----------------

- The kit's extra DRC rule sets (``make release-drc-extra``), which never
  ended on Release 1.1's die.
- The bus plan's extraction of every long bus, and the comparison of the
  timing models with flat timing.
- The sign-off run of Release 1.0, whose layout and RTL did not change.

CI
--

CI (``.ci/run``) on a clean clone of 26e15f0 with an empty ``build/`` and
``HOME`` passed 9 of 9 targets in 16.3 minutes. The first try, on 13666ec,
failed at ``release-synth``: both lanes made the patched copy at once, and
one lane's patch ran while the other removed the copy. ``make ci`` now
makes the copy before the lanes start.
