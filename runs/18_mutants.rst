Surviving mutants
=================

The whole sign-off run on the layout of 83f0033 passed the mutant check, but
four mutants survived every bench run:

=== ======= =============================================================== ================================
no. draw    change                                                          now
=== ======= =============================================================== ================================
9   all     ``test_mode`` stuck at 0 at the select of ``u_scan_out_mux2``   caught by ``+test=resets``
13  all     bit 2 of ``54 + words_owed`` inverted in ``cell_ingress``       caught by ``+test=overload``
27  all     bit 9 of the address of context bank 0 inverted                 survives, changes no pin
105 control hold arm of ``access_busy`` in ``reassembly`` stuck at 0        survives, changes no pin
=== ======= =============================================================== ================================

Each change was read off the mutated netlist of that run, then made by hand
in a copy of the RTL kept outside the repository, where a plusarg switches it
on. The RTL in the repository is unchanged.

Mutant 9: scan output mux
-------------------------

With ``test_mode`` at 1, ``pb_data[i]`` for i from 0 to 7 shows the end of
scan chain i (plan, section Modes and scan). Before stitching the chain ends
are tied low. The mutant leaves ``pb_data[2]`` on the packet data in test
mode. The bench sent no packet with ``test_mode`` high, and at idle the packet
data is zero anyway, so nothing saw it.

The resets run now sends a three-cell frame with ``test_mode`` at 1 and
``scan_en`` at 0. The packet is matched on its high byte alone. Over the
packet, each pin of the low byte must differ at least once from the packet's
own bit. The check asks for a difference rather than zeros because the
stitched netlist shows real flip-flops there. In the final netlist of
83f0033, chain 5 ends on the ``cb_clav`` register, chain 6 on the register
of ``pb_data[14]`` and chain 7 on bit 31 of the SPI shift register. The
clocks run at their function rates during this frame, which only simulation
can do, because capture is not timed.

Mutant 13: cb_clav reservation
------------------------------

Near the end of a cell (one word owed or none), ``cb_clav`` asks for 54 or 55
free words, which is two whole cells. The sender samples ``cb_clav`` two edges
after the state it comes from, so it may begin one cell on the credit it
already holds and another on the ``cb_clav`` that it sees during that cell.
The mutant asks for 50 or 51 words there. With the core running, the cell
FIFO never holds enough words for this to matter.

The overload run now stops ``core_clk`` (held low for 1.5 us) at each of the
27 word offsets of a cell in back-to-back traffic, then lets the frames drain
and checks them as usual. Where a stop leaves 50 to 53 free words as a cell
ends, the mutant raises ``cb_clav``, and the second of the two cells that the
sender may then begin overruns the FIFO and is lost without a count, as the interface specification (section
Cell bus) gives for a sender that does not keep to ``cb_clav``. The real RTL
keeps ``cb_clav`` low there, and every frame arrives.

Mutant 27: context bank address
-------------------------------

The mutant inverts ``bank_addr[0][9]`` after the lookup mux, so every access
to bank 0 outside the initialisation pass uses the inverted bit. The pass
itself keeps the true address. After each reset it writes zero to all 1,024
entries of both banks, and the bank logic blocks every other access while it
runs. From then on, cell lookups, close lookups, write-backs and SPI accesses
all go through the same inverted bit. Entry a is stored at a XOR 512, which
is a fixed exchange of halves of a memory that starts all zero, so every read
returns what the real design returns. No pin can show it, so this is an
equivalent mutant. The sign-off rule that sets aside an address bit
inverted at every access does not apply, because the initialisation pass
keeps the true bit. Its proof (cut at the SRAM pins) differs at the address
pins in the first frame.

Mutant 105: table access busy flag
----------------------------------

The mutant does not leave the flag stuck high. It makes ``access_busy`` follow
the start of the access alone, so the flag is high for one cycle instead of
until two cycles after the acknowledge. A context WRITE is acknowledged in the
next cycle and ``ctx_req`` falls before the flag does, so nothing changes. A
context READ is acknowledged two cycles after it starts, and in that cycle
``ctx_req`` is still high while the flag is already low, so the bank is read
a second time at the same address. That read reloads a capture register that
no one uses before the next read loads it again. Its acknowledge comes two
cycles later, when ``ctx_req`` has been low for a cycle. The register file
takes read data only while ``ctx_req`` and ``ctx_ack`` are both high. For the
extra acknowledge to matter, a new context command would have to start in
the cycle after the first one ends. That needs a second TABLE_CMD write within
about four core cycles of the first, while one SPI transfer of 40 bits takes
2 us at the 20 MHz limit of the interface specification (section SPI). A
back-to-back run of context accesses therefore passes with the mutant.

A counter of access starts was added to the hand-mutated copy only. It showed
the extra reads in the spi run (17 starts against 10, one more for each of the
7 context READs) with the run passing. This mutant is equivalent at the pins
for any SPI master within the specification.

Hand-made mutant runs
---------------------

Each run is the simulator's build of the current bench against the
hand-mutated copy, seed 1, at the 9.434 ns core period.

======= ============= ======================================================================
mutant  run           result
======= ============= ======================================================================
none    resets        BENCH PASS
none    overload      BENCH PASS
none    spi           BENCH PASS, 10 context access starts
9       resets        BENCH FAIL: ``pb_data[2] follows the packet's bit 2 in test mode``
9       workload      BENCH PASS
13      overload      BENCH FAIL: 14 errors, 4 in the phase with the core clock stopped,
                      first ``complete packet (73 words, header d871, mod 0) does not match
                      next frame #431 conn 1419 (90 words, header a859, mod 1)``
13      resets        BENCH PASS
27      spi           BENCH PASS
105     spi           BENCH PASS, 17 context access starts
105     workload      BENCH PASS
======= ============= ======================================================================

The new resets and overload runs also pass on the final netlist of 83f0033
(the gate-level build that the sign-off's gate simulation makes), from a
random start and from all ones, so the test-mode frame holds with the chains
stitched.

Sign-off
--------

``signoff run signoff/kwango.toml --only bench,mutants,coverage -j 4`` on
this branch, against the whole sign-off run of 83f0033:

================== ======================== ========================
item               83f0033                  this branch
================== ======================== ========================
mutants, all       27 of 30 caught          29 of 30 caught
mutants, control   19 of 20 caught          19 of 20 caught
bench              pass, 6 runs in 28.3 s   pass, 6 runs in 26.3 s
coverage, lines    1063 of 1067             1063 of 1067
coverage, branches 408 of 411               408 of 411
================== ======================== ========================

The check passed, and mutant 9 is now caught by the resets run and mutant 13
by the overload run. The run's summary::

    PASS  mutants      2 of 2 items passed, 1898 s
            note: survivor 27 (all): rtl/reassembly.sv:293: bit 19 of the value after 'if (lookup_read) begin' inverted, ...
            note: survivor 105 (control): rtl/reassembly.sv:750: the value after 'access_busy <= 1'b0;' stuck at 0, ...
    SIGNOFF PARTIAL kwango (not signed off): 3 passed; not run: lock, design, gatesim, ...

Mutants 27 and 105 stay as survivors for the reasons above. Both bars are met
with them.

Not run: the full sign-off. The gate simulation of all runs and the other
checks were left to the next full run. Only the two changed runs were
simulated on the final netlist by hand.
