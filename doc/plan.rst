Kwango-SAR plan
===============

Kwango-SAR reassembles AAL5 frames from ATM cells and sends them on as frame
relay packets. Cells for up to 2,048 connections arrive on a 16-bit UTOPIA
Level 3 cell bus. Each connection's payloads are chained, 48 bytes to a block,
into a shared buffer of 1,024 blocks, and the CRC-32 residue is carried from
cell to cell in a context word kept for each connection. A frame whose last
cell passes the CPCS trailer checks is queued and then sent on a 16-bit
POS-PHY Level 3 style packet bus behind a two-byte Q.922 header mapped per
FRF.8. The chip is one flat design in IHP SG13G2 with a 106 MHz core clock,
ten single-port SRAMs and an 88-pad ring.

The interface specification says what is seen at the pins and in the
registers. This plan says how the chip does it, and derives the sizes and
margins of the layout. Figures marked as estimates come from the kit's data
and hand calculation. Measured figures name the run they come from.

Measured figures are those of the closing layout: the routed database of
Release 1.0 that ``make route`` builds from ffa2264 on. It is the same byte
for byte in sign-off runs 3 to 7 (run 3 with an older fill), in run 8 and in
run 9, which rebuilt it in an empty build folder to take the figures of this
plan (run record Figures of the closing layout). Release 1.1 is an ECO on
that database that adds nine cells, and a figure of Release 1.1 is given
where the ECO changes it. Path slacks come from the sign-off command's
timing reports (sign-off run 7, which gives the same slacks in both
releases) or from the bus plan, which measured every bus on the same layout
with the extraction of sign-off run 3. Clock figures come from the
project's clock report on extracted parasitics, in the own checks of
sign-off run 7 and again in run 9. A figure that no run has given is marked
as not measured.

Release 1.2 is laid out afresh, from the frozen RTL with the patches of
Release 1.1 and 1.2 (section Releases), by the same flow on a core grown to
1,978.08 x 2,770.74 um. Its sign-off figures (sign-off run 10) are in the
README and the run record Release 1.2 laid out afresh. This plan gives a
figure of Release 1.2 only where it says so; the others are Release 1.0's
and were not measured again on the new layout.

Three earlier builds appear only where they explain a decision, and each
such figure is labelled with its build and followed by the closing figure.
The first placement (run record First placement of the chip) took the RTL at
``CQ_DEPTH`` 32 through synthesis and placement, and the CQ 48 placement
(run record Core for CQ_DEPTH 48) did the same at 48 on the resized core.
The clean rebuild (run record First route to GDS) took the frozen RTL (see
RTL freeze) at commit 0948127 from synthesis through the clock tree and
routing to GDS. Closure then changed the flow, the constraints and the pads,
and replaced that layout.

Data flow
---------

A cell crosses from ``cb_clk`` to ``core_clk`` in the cell FIFO, and the parse
stage takes it at one 16-bit word a core cycle. Word 2 carries the connection
index, which addresses the connection's context and mapping entry while the
payload words stream past. The 24 payload words are broadcast to six staging
slices, one beside each payload bank, and all six banks are written in one
cycle, so a block is stored with a single address. The context loop checks the
cell, steps the CRC, allocates and links the block and writes the context back
before the next cell of the same connection can need it. When a frame is good,
its descriptor enters the completion queue. The egress reader pops
descriptors, walks each chain, reads the blocks and writes 16-bit words into
the packet FIFO, which crosses to ``pb_clk``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 50 22

   * - module
     - clock
     - job
     - placed
   * - ``cell_ingress``
     - cb_clk
     - registers the bus pins, checks parity, writes every valid word with its
       start and parity-error flags into the cell FIFO, drives ``cb_clav``
     - west strip, input registers beside their pads
   * - ``async_fifo`` ``u_cell_fifo``
     - cb to core
     - 128 words of 18 bits, Gray pointers, alive handshake on reset
     - west strip
   * - ``cell_parse``
     - core
     - cell framing, PTI and CLP, connection index, OAM and RM drops, the
       word broadcast
     - south side of the middle band, at its centre
   * - ``reassembly`` with ``crc32_step16``
     - core
     - context read and capture, forwarding mux, 16-bit CRC step, cell count,
       trailer checks, context write-back, descriptor push
     - north channel
   * - ``buffer_manager``
     - core
     - free list in the link table, allocation with one block ready, chain
       append and free, link-table arbitration, table initialisation after
       reset
     - north channel, beside the link table
   * - ``payload_store``
     - core
     - six staging slices, six read capture registers, the 6:1 read return
       mux and the return station
     - at the pin edge of each bank, return station in the east strip
   * - ``completion_queue``
     - core
     - ``CQ_DEPTH`` descriptors in flip-flops behind clock gates
     - east part of the north inner row
   * - ``egress_reader``
     - core
     - descriptor pop, chain walk, bank reads, serializer, trim to the CPCS
       length, chain free
     - east strip
   * - ``async_fifo`` ``u_pkt_fifo``
     - core to pb
     - 32 words of 19 bits (data, SOP, EOP, MOD)
     - east strip
   * - ``packet_egress``
     - pb_clk
     - output registers, ``pb_pa`` capture, discard up to the next SOP after
       a reset or flush
     - east strip, output registers beside their pads
   * - ``spi_slave``
     - spi_sclk
     - mode 0 shift logic, command holding register, request toggle
     - north edge, near the SPI pads
   * - ``reg_file``
     - core
     - registers, counters, soft-reset timers, table access, mapping table
     - east part of the north inner row, near the SPI pads, with the
       mapping table at the row's west end

Rate
~~~~

A cell lasts 27 ``cb_clk`` cycles, or 270 ns, which is 28.62 core cycles. The
core takes one word a cycle and so has 1.62 spare cycles a cell on average.
Nothing in the core pipeline may stall a cell for longer than that on average.
A close command holds the next cell while the back end drains, for at most 6
core cycles over the 68 closes of the bench's ``close_rate`` run (measured
once, with a probe on the hold signal that the bench does not keep), and the
cell FIFO absorbs it.

The cell FIFO holds 128 words. ``cb_clav`` reserves room for the words still
owed of the cell in progress and one more whole cell, 27 words plus those
owed. The pin value is computed one edge before the sender samples it, and
the sender may take the edge that samples word 0 as a permit for the next
cell, so near the end of a cell, with at most one word owed, the register
reserves two cells and that word, 55 words at most. The free count lags the
reads by the two synchronizers and the read pointer's decode register, about
4 core and 3 ``cb_clk`` cycles, or 8 words at the full rate. That leaves a
margin of 128 - 55 - 8 = 65 words above the reserve, which covers a hold of
about 68 core cycles at the full cell rate. ``close_rate`` checks the result
at the pins: ``cb_clav`` stays high at every edge while a cell waits.

The packet bus moves 2 bytes every 10 ns (200 Mbyte/s), while the cell bus
delivers 48 payload bytes every 270 ns (178 Mbyte/s). A frame of N cells
carries at most 48 N - 8 bytes of CPCS payload, so it leaves in at most
24 N - 3 ``pb_clk`` cycles against the 27 N cycles in which its cells arrived.
The packet bus is therefore faster than the cell bus at all frame lengths,
and the completion queue only fills when frame ends bunch together (see Buffer
and queue sizes).

On the read side a 64-bit bank word feeds the serializer for four ``pb_clk``
cycles (40 ns, or 4.24 core cycles), and each read takes four core cycles from
issue to serializer. The reader issues a read whenever the packet FIFO has room
for the words already in flight plus four more, and reads the next link while
the current block is read.

Pipeline
--------

Core edges are numbered from the edge that registers word 0 of a cell, so
word k is registered by the parse stage at edge ek. The table follows one cell
that arrives directly behind another.

.. list-table:: Cell timeline
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - words and payload
     - context and checks
   * - e0
     - word 0 registered with its start flag
     -
   * - e1
     - word 1 registered, PTI and CLP known
     -
   * - e2
     - word 2 registered
     - context bank (chosen by index bit 10) and mapping table addressed from
       the word-2 register
   * - e3
     - word 3, the first payload word, registered
     - both SRAMs sample the address
   * - e4
     - word 3 loaded into staging slice 0
     - context word and mapping entry captured beside their SRAMs, forwarding
       mux selects the context
   * - e5
     -
     - CRC step on word 3 done, cell class (disabled, discarding, oversize,
       no block) registered, block requested
   * - e6 to e25
     - one payload word a cycle, word k loaded into its slice at ek+1
     - one CRC step a cycle, two words behind the stream
   * - e26
     - word 26 registered, the payload write is announced to the egress
       reader
     -
   * - e27
     - word 26 loaded into slice 5, parity of the whole cell known
     - a drop is known from here on
   * - e28
     - all six banks sample the write
     - last CRC step done, residue final
   * - e29
     - next cell's word 2 at the earliest
     - trailer checks and the cell's outcome registered
   * - e30
     -
     - write-back-pending register loaded, next cell's context read and this
       cell's write-back sampled at the earliest, descriptor push at the
       earliest
   * - e31, e32
     -
     - write-back sampled at e31 if a read took e30, landed by e32 in any case

The payload is in all six banks two cycles after the last word and the
context six cycles after it, which meets the 6-cycle write budget. The next
cell's first payload word reaches slice 0 at e31 at the earliest, three cycles
after the slices were written, so a slice cannot mix the words of two cells.

The CRC runs two cycles behind the word stream on a two-word delay line,
because the residue so far is only available from e4. The forwarding select is
registered a cycle ahead, so the loop in the cycle after e4 is a 2:1 mux and
the XOR tree of one 16-bit step (about six levels). The 16-bit step with its
mux closes in one cycle with several nanoseconds to spare (estimate).

Forwarding
~~~~~~~~~~

The next cell's read at e30 can come before this cell's write-back lands at
e32. A write-back-pending register therefore holds the connection index and
the context of the latest context write of any kind. That includes a cell
that continues or ends a frame, a failed frame whose chain is freed, a drop
for a disabled connection that frees an open chain, an oversize or no-block
drop that starts discarding, the last cell of a discarding frame and a close
command. A table write to the connection that the register holds clears it, so
the next cell reads the written value from the bank. A drop that leaves the
context as it was (parity, runt, OAM, a discarding cell other than the last)
does not touch the register. When the next cell's index matches the register,
its bank read is skipped and the mux takes the register. Otherwise the mux
takes the capture register at the bank.

For example, cell A of connection 5 ends a frame with a bad CRC. Its chain is
freed, and the idle context is written back at e31. Cell B of connection 5
follows back to back, with its word 2 at A's e29. B matches the register and
starts a new frame from the idle context. If B had read the bank at e30, it
would have found the open context of A's frame and appended to a freed chain,
and that chain would later be freed a second time. Cell C of connection 5
with a parity error between A and B changes nothing, because C writes no
context, and B still finds A's write in the register.

The context read has priority over the write-back. Each bank serves one cell
read in 28 cycles, so the bank samples the write-back at e30 when no read meets
it there, or at e31 behind the read, within the e32 limit. Table accesses from
the register file take only cycles that neither needs.

Frame end
~~~~~~~~~

On the last cell the frame is good when the residue, length and CPI checks of
the interface specification (section Cells and frames) pass and a queue entry
is free. A pop in the same cycle counts as a free entry. The descriptor holds
head block, tail block, cell count, CPCS length and the Q.922 header, which is
built from the mapping entry captured at e4, the CLP seen during the frame,
the EFCI bit of the last cell and bit 0 of CPCS-UU.

A descriptor is pushed only after the frame's last payload write (e28) and
after the buffer manager has acknowledged the append of the last block to the
chain. The append is normally done well before e28, so the push comes at e30.
A frame that fails any check is dropped, and its chain goes back to the free
list in one link write.

Close command
~~~~~~~~~~~~~

A close from the register file waits for a gap between two cells and passes
the pipeline as a cell without payload, with the same context edges. It frees
the open chain in one link write and writes the context idle through the
write-back and forwarding path, so it is ordered with the cells of its
connection by arrival. A cell of a disabled connection does the same to an
open frame.

Egress reads
~~~~~~~~~~~~

The egress reader issues a bank read in cycle t, which is registered into the
bank's inputs at edge r (the end of t). The bank samples at r+1, the capture
register beside the bank loads at r+2, the return station beside the egress
reader loads at r+3, and the serializer loads at r+4, which is the 4-cycle read
budget. The six-bank write is loaded into the bank inputs at e27, so
``payload_store`` announces it in the cycle that ends at e27, and the reader
issues no read in that cycle. Every read then takes exactly four cycles, and
the return station receives at most one word a cycle. A block is read only
after its frame was queued, so a write and a read cannot meet on one block.

Buffer manager
~~~~~~~~~~~~~~

The free list is threaded through the link table. The allocator pops at the
head and keeps the next block ready, and freed chains are pushed at the tail
in one link write (the old tail is linked to the chain's head). Allocation
stops while two blocks are left, so the head and the tail are always
different blocks, and a pop's link read cannot meet a push's link write on
one entry. The
link table sees at most five accesses in a cell time (allocate, append, free,
egress next, egress free) against 28 cycles.

After ``rst_n`` or a DP soft reset the buffer manager makes one pass of 1,024
cycles that links all blocks into the free list and writes all contexts idle
in both banks. After ``rst_n`` the register file clears the mapping table
in the same pass, so all connections start disabled.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 15 25

   * - instance
     - macro
     - size (um)
     - module
     - accesses in a cell time
   * - ``u_bank0`` to ``u_bank5``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - ``payload_store``
     - 1 write (all six), about 1 read each
   * - ``u_ctx0``, ``u_ctx1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - ``reassembly``
     - 1 read, 1 write, table access
   * - ``u_map``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - ``reg_file``
     - 1 read, table access
   * - ``u_link``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.80 x 336.46
     - ``buffer_manager``
     - up to 5

Payload bank b holds bytes 8b to 8b + 7 of each block at the block's
address. Context bank 0 holds connections 0 to 1023 and bank 1 the rest. The
mapping table keeps two 16-bit entries a word and writes one of them with the
bit mask. Each macro sits behind its wrapper (``sram_1024x64``,
``sram_1024x32``, ``sram_1024x16``), which ties ``A_DLY`` to 1, holds the BIST
inputs inactive, sets unused mask bits and disables the macro while
``scan_en`` is 1.

The macros are single-ported and slow to read. At the slow corner the
clock-to-output is 7.3 to 7.4 ns of the 9.434 ns period, so each read is
captured by a register at the macro's pins with no logic in front of it.

.. list-table:: SRAM read at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 9.434
   * - setup uncertainty
     - -0.28
   * - clock-to-output 7.40 with 5% derating
     - -7.77
   * - capture flip-flop setup, with the macro's output slew of about 0.08 ns
     - -0.20
   * - wire from the pin to the capture register
     - -0.05
   * - derating on the clock branches that are not shared
     - -0.10
   * - slack before the macro's early clock
     - about 1.0

We clock each macro about 0.2 ns ahead of its capture registers (estimate) by
tapping the macro's clock one buffer level above them. That adds to the read
slack and to the macro's input hold, which reaches 1.05 ns at the slow corner.
Input setup at the macros is under 1 ns, so the paths into them have about 7 ns
to give to hold delay. The kit has SRAM timing at all three corners, but its
fast data is at -55 C rather than the -40 C of the cell library, and we time
the fast corner with it as the nearest.

In the closing layout the clock report puts each macro 0.345 to 0.921 ns
ahead of its capture registers at the slow corner (run 9, as in the own
checks of sign-off run 7), more than planned. The tree's slew aim of 0.13
ns, taken to cut the hold cells into the SRAMs from 569 to 35, leaves the
macros further ahead of their registers (run record Repair and clock
buffers, and see Clock tree). The worst read is that of ``u_map`` into
``map_capture[12]``, with 7.68 ns of clock-to-output and +1.548 ns of slack
at the slow corner, and it is also the worst ``core_clk`` path of the routed
design (sign-off run 7, both releases). With ideal clocks the CQ 48
placement had given the worst read +0.73 ns, before the macros' early clock.
Hold is met at the fast corner in both modes. The worst hold slack of the
design is +0.038 ns, between two staging slices (``g_bank[2]`` to
``g_bank[4]``), and the least into a macro +0.080 ns, from a slice of bank 2
into ``A_DIN`` (sign-off run 7).

Buffer and queue sizes
----------------------

The interface specification (section Workload envelope) bounds the blocks in
use and the frames waiting, besides the frame length. This section gives the
numbers behind those bounds.

Blocks. Of the 1,024 blocks, the free list keeps two, and at most 25 more can
be outside any open or queued frame at one time. They are the block the
allocator holds ready, a dropped chain on its way back to the free list (up to
12) and the chain of a frame just sent (up to 12). That leaves 997 blocks, and
the bound of 960 keeps 37 of them as margin, so a workload that stays inside
the bound does not meet DROP_NO_BLOCK.

With C connections interleaved round robin and frames of a fixed N cells, an
open frame holds (N + 1) / 2 blocks on average. With lengths spread evenly over
1 to N, the average is (N + 2) / 3, because longer frames stay open longer.

.. list-table:: Blocks held by 128 open frames
   :header-rows: 1
   :widths: 60 40

   * - frames
     - blocks
   * - 1 to 12 cells, evenly spread
     - about 600 (standard deviation 33)
   * - 12 cells each, ends evenly staggered
     - about 830
   * - 12 cells each, all in phase, just before the last cells
     - 1,408
   * - 32 cells each, ends evenly staggered
     - about 2,110

So the 1-to-12 workload uses about two thirds of the bound, with a few queued
frames on top, and 12-cell frames in phase exceed the buffer. That is why the
envelope bounds the blocks in use and not only the length.

Completion queue. A frame of L bytes leaves in ceil((L + 2) / 2) ``pb_clk``
cycles plus the gap between packets. The gap has not been measured in the
workload run. When frame ends bunch, the queue grows by the difference between
the end rate and the send rate. For example, 128 four-cell frames that end in
128 consecutive cell slots arrive one every 27 cycles and leave one every 93
cycles at most, so the queue grows by 0.71 a slot and 32 entries are full
after about 45 ends. In the workload of 1 to 12 cells with the length spread
evenly within each cell count, a frame ends every 6.5 cell slots (176 cycles)
on average and takes about 141 cycles to send, so the packet bus is busy about
80% of the time and the queue stays short unless ends bunch. The workload
keeps its own count of frames waiting, sent at the packet bus rate, and delays
a frame's last cell while the count would reach ``CQ_DEPTH``.

Queue depth. The customer accepts 16 to 48 entries and plans 32. An entry is a
62-bit descriptor with its share of the read mux, about 150 cells (estimate),
so the depth moves the total by about 2,400 cells for every 16 entries, or
4,800 across the range. The first synthesis is run at 32, and ``CQ_DEPTH`` is
then set within 16 to 48 to the value that brings the total nearest 31,000
cells.

The first synthesis at 32 counted 18,257 cells with 6,824 flip-flops (first
placement), far below 31,000, so ``CQ_DEPTH`` was set to 48, the top of the
range. At 48 synthesis counted 20,353 cells with 7,823 flip-flops (CQ 48
placement). The 16 entries added 2,096 cells, about 131 an entry against the
150 estimated, and 999 flip-flops, close to the 992 bits of 16 descriptors of
62 bits. Software reads the depth from CQ_LEVEL.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - clock
     - period
     - source
     - reaches
   * - ``core_clk``
     - 9.434 ns
     - north edge pad, westmost
     - all core logic and the ten macros
   * - ``cb_clk``
     - 10 ns
     - south edge pad, westmost, forwarded by the cell bus sender
     - ``cell_ingress`` and the write side of the cell FIFO
   * - ``pb_clk``
     - 10 ns
     - south edge pad, next to ``pb_clk_out``, from the board
     - ``packet_egress`` and the read side of the packet FIFO
   * - ``pb_clk_out``
     - 10 ns
     - generated from ``pb_clk`` on the output port, south edge eastmost
     - the receiver, and back in through the input side of its pad as
       ``pb_clk_fb``, which clocks only the ``pb_pa`` capture register
   * - ``spi_sclk``
     - 50 ns or longer
     - north edge pad
     - ``spi_slave``, running only during a transfer

``core_clk``, ``cb_clk``, ``pb_clk`` and ``spi_sclk`` are asynchronous to each
other. ``pb_clk_fb`` has a fixed phase to ``pb_clk`` and is timed as a
generated clock, so the ``pb_pa`` transfer from it to ``pb_clk`` is an
ordinary timed path rather than a crossing. The crossings are:

- the cell FIFO and the packet FIFO (Gray pointers and the alive flags, each
  through ``sync_2ff``, with storage read only behind a synchronized pointer),
- the SPI request toggle into the core and the acknowledge toggle back, with
  the command and the read data held stable from one toggle to the next,
- the core's ready level (tables initialised, datapath out of reset) into
  ``cell_ingress``,
- the CB and PB soft-reset levels into the first two flip-flops of their
  ``bus_reset_sync``,
- any configuration bit read in another domain, which is quasi-static and
  listed as static with its reason.

Resets
------

Each clock domain but SPI has a reset of its own, released through a
``reset_sync`` on the domain's clock so that the release is synchronous.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - source
     - reaches
   * - ``core_rst_n``
     - ``rst_n`` through ``reset_sync`` on ``core_clk``
     - ``reg_file`` with its soft-reset timers and the mapping table clear, and
       the core end of the SPI handshake
   * - ``dp_rst_n``
     - ``rst_n`` and not DP, through ``reset_sync`` on ``core_clk``
     - ``cell_parse``, ``reassembly``, ``payload_store``, ``buffer_manager``,
       ``completion_queue``, ``egress_reader`` and the core sides of both FIFOs
   * - ``cb_rst_n``
     - ``rst_n``, and CB synchronized to ``cb_clk``, through
       ``bus_reset_sync`` on ``cb_clk``
     - ``cell_ingress`` and the write side of the cell FIFO
   * - ``pb_rst_n``
     - ``rst_n``, and PB synchronized to ``pb_clk``, through
       ``bus_reset_sync`` on ``pb_clk``
     - ``packet_egress`` (with the ``pb_pa`` capture register) and the read
       side of the packet FIFO
   * - ``rst_n`` directly
     - pin
     - the SPI command holding register and request toggle
   * - ``spi_cs_n`` high
     - pin
     - the SPI bit counter and shift register

``rst_n`` asserts all resets asynchronously. The register file and the core
end of the SPI handshake are reset by ``rst_n`` alone. A soft reset therefore
does not clear the register that requested it or a command that is being
handed over. Each soft reset is a level from a timer in the register file,
started by a CONTROL write and ended by the timer after the length given in
the interface specification (section Resets). DP is a core clock level, and
it is combined with ``rst_n`` at the asynchronous input of ``u_dp_reset``, so
it asserts at once and releases in step with the core clock.

CB and PB must not change the bus outputs off their own clock, because the
device on the other side samples them at every edge. Each goes through two
flip-flops on its bus clock in ``bus_reset_sync``. The synchronized level
(``idle``) first makes the bus side idle at the next edge: ``cb_clav``
loads 0, and ``packet_egress`` stops taking words, so its outputs load the
idle values. One edge later the domain's reset asserts, and it only clears
registers that already hold their reset values. The release follows the
level's fall by two edges, as in ``reset_sync``. ``rst_n`` still clears
every flip-flop of ``bus_reset_sync`` at once. For example, a CB soft reset
written while cells flow lowers ``cb_clav`` at the third or fourth
``cb_clk`` edge after the timer starts and clears the write side of the
cell FIFO one edge later. In shift mode both synchronizers pass ``rst_n``
straight through, so a soft-reset register loaded by the scan chain cannot
reset a chain.

A reset's minimum length only has to cover the spread of the reset network
and the flip-flops of each synchronizer it passes, a few cycles of the
slowest clock it reaches. The
lengths in the interface specification (section Resets) leave a wide margin
over that, and the FIFO handshake below works for a reset of any length. After
``rst_n`` or a DP soft reset the ports stay closed for the table pass as well.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Each FIFO side is cleared asynchronously only by its own reset, not by the
other side's. Each side has an alive flag that the other side sees through a
``sync_2ff``. The handshake runs in two phases:

1. A side in reset has alive low and its pointers at zero.
2. After its reset ends, the side waits until it sees the peer's alive low,
   then raises its own alive.
3. It then waits until it sees the peer's alive high, and opens.
4. An open side that sees the peer's alive go low clears its pointers
   synchronously, pulses its flush output, lowers its alive and waits at
   step 3.

Step 2 makes a reset of any length visible to the peer, because the side in
reset keeps alive low until the peer has answered. For example, a CB soft reset
in the middle of a cell clears the write side at a ``cb_clk`` edge. The read side sees the
write side's alive go low two or three core cycles later, drops its pointers
and pulses ``cf_flush``, and the parse stage drops the cut cell as a runt if it
had taken part of it. When the write side comes out of reset, both alive flags
rise in turn and the FIFO reopens empty. On the packet FIFO a flush tells the
egress reader to abort the frame being sent, free its chain and count it, and
``packet_egress`` discards words up to the next SOP after any reset or flush.

A port is closed while any logic behind it is in reset. ``cb_clav`` stays low
until both sides of the cell FIFO are open and the tables are initialised, and
``pb_enb_n`` stays high until the packet FIFO is open.

SPI resets
~~~~~~~~~~

The SPI domain has no ``reset_sync``, because ``spi_sclk`` runs only during a
transfer and a synchronizer would lose the first bits. The bit counter and the
shift register are reset while ``spi_cs_n`` is high. ``spi_cs_n`` is timed to
``spi_sclk`` like the data inputs, so its release is a recovery check. The
command holding register and the request toggle are reset by ``rst_n`` alone,
so that raising ``spi_cs_n`` right after the last bit cannot clear a command
before the core has taken it. ``rst_n`` must be released while ``spi_cs_n`` is
high, when no ``spi_sclk`` edge can come, so that release needs no timing
check.

Modes and scan
--------------

The chip has two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and each clock pin runs at 25 MHz. Scan is full, and
clock gating is used throughout.

There are eight chains, and none crosses a clock domain. Chains 0 to 4 are in
the core, chain 5 in the cell bus domain, chain 6 in the packet bus domain and
chain 7 in the SPI domain. Chain i enters on ``cb_data[i]`` and leaves on
``pb_data[i]`` through a mux on ``test_mode``. The ``pb_pa`` capture register
on ``pb_clk_fb`` sits on chain 6 at its fixed phase to ``pb_clk``. Clock gates
take ``scan_en`` as their test enable, the SRAMs are disabled while
``scan_en`` is 1, and the reset synchronizers pass ``rst_n`` when
``test_mode`` is 1.

The cell bus chain holds the storage of the cell FIFO (64 x 18 flip-flops),
which is clocked by ``cb_clk``. We expected it to be the longest, at about
1,300 flip-flops against about 1,100 on each core chain (estimate). Scan
stitching balances the core chains, and they came out longest. The lengths
below are those of the closing layout, as the floorplan check and the scan
flush of run 9 count them in both releases (the same in the own checks of
sign-off run 7, and in the clean rebuild and the CQ 48 placement before).

.. list-table:: Scan chains (closing layout, run 9)
   :header-rows: 1
   :widths: 20 30 25 25

   * - chain
     - clock
     - flip-flops
     - shift at 25 MHz (us)
   * - 0 to 4
     - ``core_clk``
     - 1,283 each
     - 51.3
   * - 5
     - ``cb_clk``
     - 1,221
     - 48.8
   * - 6
     - ``pb_clk``, last flip-flop on ``pb_clk_fb``
     - 66
     - 2.6
   * - 7
     - ``spi_sclk``
     - 121
     - 4.8

The eight chains hold all 7,823 flip-flops. The lockup latch ahead of the
``pb_pa`` capture register on chain 6 (design review, row C2) adds no shift
cycle and is not counted. The scan flush of the routed netlist of each
release shifted a random pattern through every chain, 1,539 cycles from
``cb_data[7:0]`` to ``pb_data[7:0]``, and found no bit wrong (run 9, and the
own checks of sign-off run 7).

Port timing
-----------

The pads set the port budgets. At the slow corner an input pad takes about
0.13 ns rising and 0.7 to 0.9 ns falling, and a 30 mA output pad about 4.1 ns
into the 10 pF board load (from the kit's Liberty). The margins in the first
table are estimates, and the second table gives the slacks that the runs
measured.

.. list-table:: Port budgets (estimate)
   :header-rows: 1
   :widths: 18 42 40

   * - port
     - path
     - margin
   * - ``cb_clav``
     - 5.0 ns before the next ``cb_clk`` edge at the pin, less 0.28 ns
       uncertainty, leaves 4.72 ns for clock pad (0.13), flip-flop (0.39 to
       0.42) and output pad (4.08 to 4.15), 4.83 to 4.97 ns with 5% derating
     - misses by 0.11 to 0.25 ns
   * - ``cb_data``, ``cb_soc``, ``cb_enb_n``, ``cb_prty``
     - 4.0 ns after the edge at the pin, 0.9 ns through the pad, captured
       beside the pad at the next edge
     - setup about 4.6 ns plus the tree insertion, hold 1.0 ns less the
       insertion at the fast corner
   * - packet bus outputs
     - timed to ``pb_clk_out`` at the pins, data and forwarded clock each
       through a 30 mA pad
     - setup about 3.8 ns, hold -0.43 ns at the fast corner before repair
   * - ``pb_pa`` on ``pb_clk``
     - 4.46 ns to the forwarded edge, 4.5 ns outside, 0.82 ns through the
       falling pad, against 9.48 to 9.61 ns
     - misses by 0.17 to 0.30 ns
   * - ``pb_pa`` on ``pb_clk_fb``
     - the same arrival against the fed-back edge, about 4.7 ns after the
       ``pb_clk`` edge
     - setup about 4.2 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - arrive 27.5 ns after the rising edge, sampled at the next
     - about 20 ns
   * - ``spi_miso``
     - launched at the rising edge, due 22.5 ns before the next
     - about 22 ns

.. list-table:: Port slacks as measured (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - CQ 48 placement, ideal clocks
     - CQ 48 placement, through the pads
     - clean rebuild, routed, the router's report
     - closing layout, sign-off run 7
   * - ``cb_clav`` setup, slow
     - -0.08
     - -1.08
     - -0.60
     - -0.263
   * - cell bus input setup, slow
     - not measured
     - not measured
     - not measured
     - +0.08 (``cb_data[2]``)
   * - packet bus output setup, slow
     - -0.37
     - +3.54
     - +1.26
     - +1.44 (``pb_data[2]``)
   * - packet bus output hold, fast
     - +1.50
     - -0.44
     - +0.33
     - +0.32 (``pb_enb_n``)
   * - ``pb_pa`` on ``pb_clk_fb`` setup, slow
     - +3.86
     - +3.46
     - -1.49, not valid (see below)
     - +0.28
   * - ``pb_pa`` on ``pb_clk_fb`` hold, fast
     - not measured
     - not measured
     - not measured
     - +1.02
   * - ``spi_mosi`` setup, slow
     - not measured
     - not measured
     - not measured
     - +23.04
   * - ``spi_miso`` output setup, slow
     - not measured
     - not measured
     - not measured
     - +20.83

"Through the pads" propagates each clock through its pads over the still
unbuffered clock net. The placement and clean rebuild reports list only the
worst path of each clock, so they give no figure for the cell bus inputs
and the SPI ports, whose clocks have their worst path elsewhere. The last
column is the same in both releases, and the bus plan (section Pad paths)
gives the same slacks from the extraction of sign-off run 3, with the hold
of the cell bus inputs (+1.99 ns) and of ``cb_clav`` (+1.58 ns), which the
sign-off reports do not list.

We keep the ``cb_clav`` limit. The fastest structure puts the register beside
its pad, clocked straight from the ``cb_clk`` pad ahead of the cell bus tree,
and it still cannot close the path, so ``cb_clav`` stays a listed miss with its
measured figure. In the closing layout it misses by 0.263 ns at the slow
corner (sign-off run 7, both releases), more than the estimate. The clock
reaches the register 0.15 ns after the pin, the register takes 0.36 ns, two
inverters 0.15 ns and the output pad 4.31 ns into the 10 pF load, 4.98 ns
against the 4.72 ns left. The larger flop and the flop driving the pad
straight that were tried came out worse (run record cb_clav output budget).

The cell bus inputs are captured beside their pads, and the pads run the
length of the west edge, so the ``cb_clk`` tree is a spine up the west strip.
Its insertion at the fast corner must stay under the 1.0 ns minimum input
delay less the hold time, or the inputs get hold delay, which their setup
margin pays for easily. In the closing layout the placer put the input
registers in the middle band, 0.4 to 0.7 mm east of the pad column, and the
pad nets carry 125 delay cells for the hold of the shift mode. The worst
input keeps +0.08 ns of setup at the slow corner (``cb_data[2]`` through
eight delay cells) and the inputs hold with +1.99 ns at the fast one (bus
plan, section Pad paths; sign-off run 7 gives the same setup).

Under 5% derating the data and forwarded-clock pads of the packet bus do not
cancel, and output hold at the fast corner comes to about -0.43 ns. We add
about 0.45 ns of delay on each of the 20 packet bus outputs, which leaves
setup with about 3.3 ns. In the closing layout hold repair left +0.32 ns of
hold at the fast corner (``pb_enb_n``) and +1.44 ns of setup at the slow
corner, less than planned, because the worst output (``pb_data[2]``) carries
three delay cells (sign-off run 7; bus plan, section Pad paths).

``pb_pa`` misses setup when captured on ``pb_clk``, because it is timed to the
forwarded clock. It is captured instead on ``pb_clk_fb``, the clock fed back
through the input side of the ``pb_clk_out`` pad, and passed to ``pb_clk`` at
the fixed phase. The transfer has about 5 ns of setup at the slow corner, and
its hold is safe because the fed-back edge lags ``pb_clk`` by 2 to 5 ns
(estimates). In the closing layout the fed-back clock reaches the capture
register 5.47 ns after the ``pb_clk`` pin at the slow corner, and the
transfer to ``pa_q`` keeps +3.76 ns of setup (sign-off run 7). Hold
at the capture register needs a little delay on ``pb_pa``, which its setup
margin pays for. The extra register costs one cycle of back-pressure reaction,
which the stop margin of the packet bus (the interface specification, section
Packet bus) absorbs.

The placement runs time this path with the pad delays in, at +3.46 ns through
the pads in the CQ 48 placement. The router's final report of the clean
rebuild gave -1.49 ns, but there the fed-back clock started at the
``pb_clk_out`` pad with no source latency, while the launch carried 5.65 ns
of clock network delay. That report did not time the path as built, and the
layout flow now starts the fed-back clock at the pad's core-side pin
(design review, row C4). Sign-off, which follows the clock out through the
pad and back, gives the closing layout +0.28 ns of setup at the slow corner
and +1.02 ns of hold at the fast one (sign-off run 7). ``pb_pa`` reaches the
capture register, 760 um north and 195 um west of its pad, through five
delay cells (bus plan, section Pad paths).

SPI inputs are launched by the master on the falling edge and sampled on the
rising edge. ``spi_miso`` changes after the rising edge that samples the last
input bit and is sampled at the next rising edge, because a falling-edge launch
would not meet the output budget through a 4 ns pad.

Floorplan
---------

Data enters at the west edge and leaves at the east edge, so the macros form
rows across the core and the logic flows west to east between them. Each row
is two macros wide, and narrow strips on the west and east hold the two bus
interfaces.

Core and die
~~~~~~~~~~~~

We take utilization as the area of cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - mm2
   * - standard cells, synthesis of the frozen RTL
     - 0.505
   * - eight 1024x64 macros, 784.48 x 336.46 um each
     - 2.112
   * - one 1024x32 macro, 416.64 x 336.46 um
     - 0.140
   * - one 1024x16 macro, 236.80 x 336.46 um
     - 0.080
   * - macros in all
     - 2.331
   * - cells and macros
     - 2.837
   * - core at 53%
     - 5.352
   * - core chosen, 1,955.04 x 2,736.72 um (4,073 sites by 724 rows)
     - 5.350

The plan first sized the core from an estimate of 0.720 mm2 of cells, which
gave 2,020.32 x 2,827.44 um. Synthesis gave far less (445,132 um2 at
``CQ_DEPTH`` 32 in the first placement), and the core was derived again from
the synthesized netlist at 48. The core is 1.4 times as tall as it is wide,
with the long side north-south, and starts at 53.0% utilization on the
synthesized netlist. The floorplan check measured 53.9% on the CQ 48
placement, whose buffers and tie cells add to the cell area, and 56.1% with
each scan flop at its own size. On the placement of the closing layout it
measures 54.0% and 56.1% (run 9). After routing the 29,517 standard cells of
the closing layout take 697,484 um2, or 23.1% of the core outside the
macros, in the router's final report (run 9; Release 1.1 adds nine cells and
89 um2), so the cell areas are far from full. The limits are pin access and
routing at the macro edges, which set the channel widths below.

Around the core we allow 60 um for the core ring and its straps to the supply
pads, 180 um for the pad cells and 140 um for the bond pads outside them and
the seal ring (about 37 um deep from the kit's generator). With the core's
corner on the site and row grid at (380.16, 381.78) um, the die is
2,716 x 3,500 um (9.51 mm2).

The pad row on each edge is the die side less 640 um for the corner cells, the
bond pads and the seal ring. The north and south rows are 2,076 um long for 12
and 13 pads (960 and 1,040 um of pads), and the west and east rows 2,860 um for
30 and 33 pads (2,400 and 2,640 um). The core, not the pad ring, sets the die
size, with 220 um to spare on the fullest edge. Pads are spread evenly along
each edge, in the order given in Pad ring, with filler cells between them.

Rows and channels
~~~~~~~~~~~~~~~~~

The macros have their pins on one long edge and block Metal1 to Metal4, so a
row of them can only be crossed on Metal5 and TopMetal1. We face each pin
edge to a channel or to the middle band, and rotate nothing. A macro whose
pins face north is mirrored about its horizontal axis.

.. list-table:: Rows, south to north (y from the core's south edge)
   :header-rows: 1
   :widths: 26 20 34 20

   * - place
     - y (um)
     - macros
     - pin edge
   * - south edge row
     - 0 to 336.46
     - ``u_bank0``, ``u_bank1``
     - north, into the south channel
   * - south channel
     - 336.46 to 516.46
     -
     -
   * - second row
     - 516.46 to 852.92
     - ``u_bank2``, ``u_bank3``
     - south, into the south channel
   * - gap, back to back
     - 852.92 to 872.92
     -
     -
   * - third row
     - 872.92 to 1,209.38
     - ``u_bank4``, ``u_bank5``
     - north, into the middle band
   * - middle band
     - 1,209.38 to 1,883.80
     -
     -
   * - north inner row
     - 1,883.80 to 2,220.26
     - ``u_map`` at the west end, ``u_link`` beside it
     - north, into the north channel
   * - north channel
     - 2,220.26 to 2,400.26
     -
     -
   * - north edge row
     - 2,400.26 to 2,736.72
     - ``u_ctx0``, ``u_ctx1``
     - south, into the north channel

The five rows take 1,682.30 um of the 2,736.72 um height. The edge rows sit
flush with the core edge, since no pins face it. The channels are 180 um from
pin edge to pin edge, and the middle band takes the remaining 674.42 um.

Every macro has a 10 um halo, so a channel keeps 160 um of cell rows and the
middle band 654 um. The 20 um gap between the back-to-back rows, and between
the two macros of a row, is blocked for placement but open for routing. A row
of two 1024x64 macros is 1,588.96 um wide with its gap, which leaves a strip
of 183.04 um on the west and on the east. The macro figures are snapped to the
placement grid by the floorplan script and may move by up to a row.

A channel needs far less area than it has. The south channel holds the four
capture registers and four staging slices of banks 0 to 3 (512 flip-flops and
their control, about 0.05 mm2, estimate) in 0.25 mm2 of rows. Its width comes
from pin access on two facing pin edges and from the horizontal buses in it,
which are about 150 nets at any cut against about 760 tracks on Metal3 and
Metal5. The first placement and its congestion map were to decide whether the
channels could shrink, with the height going to the middle band. The channels
were kept at 180 um.

.. list-table:: Global route overflow
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - first placement
     - no overflow, Metal2 and Metal3 16% used, TopMetal1 5%
   * - CQ 48 placement
     - no overflow, hottest along the pin edges and in the 20 um slots
       between banks
   * - closing layout (run 9), after the clock tree and repair
     - 9 gcell edges over the adjusted capacity by 10 tracks in all (11 by 11
       tracks at the first global route), each with free tracks left, and no
       edge over rows 1 and 2 or the south channel. Three edges lie at the
       pin edge of banks 4 and 5, two of them in or beside the slot between
       the two, and six in the north channel near the gap between the two
       context banks. Detailed routing ends with no violations.

Where the units sit
~~~~~~~~~~~~~~~~~~~

- The cell bus logic and the cell FIFO sit in the west strip. The input
  registers sit beside their pads, and the ``cb_clav`` register sits in the
  southwest corner between its pad and the ``cb_clk`` pad.
- The parse stage sits at the centre of the middle band's south side, over the
  pin edge of banks 4 and 5. It drives the word broadcast south and the word
  stream and connection index north.
- The context loop (captures, forwarding mux, CRC, checks, write-back) sits in
  the north channel between the context banks and the tables, with the buffer
  manager beside the link table.
- The mapping table and the link table sit side by side at the west end of the
  north inner row. The free part of the row east of them (about 900 um wide)
  holds the register file, near the SPI pads, and the completion queue,
  between the reassembly push in the north channel and the egress reader in
  the east strip. It also gives the north-south buses a path past the row on
  all layers.
- Each bank's capture register and staging slice sit at its pin edge, in the
  south channel for banks 0 to 3 and in the middle band for banks 4 and 5. The
  return bus leaves eastward into the east strip, which holds the return
  station, the egress reader, the serializer, the packet FIFO and the packet
  bus logic, with the output registers beside their pads.

The floorplan fixes the macros and the pads, and the placer places the
logic by its nets. In the closing layout it follows this plan for the
context loop, the tables, the capture registers and slices and the packet
bus registers, which sit in the east strip about 165 um west of their pads.
It departs from it in four places (bus plan, section Stations):

- the cell bus input registers sit in the middle band, 0.4 to 0.7 mm east
  of their pads, while the ``cb_clav`` register sits beside its pad;
- the parse stage's word register sits in the middle band over bank 4,
  about 320 um west of the centre of the rows;
- the return station sits in the south channel between banks 0 to 3, with
  the serializer's ``rest_data`` beside it and its ``out_word`` in the
  middle band;
- the egress reader's state sits in the middle band east of the centre, and
  its ``read_block`` beside the allocator's ``free_head`` in the free part
  of the north inner row.

Word broadcast
~~~~~~~~~~~~~~

A 384-bit staging register in one place would need a 384-bit bus to the banks.
Across rows 2 and 3 it would need 384 of the 484 TopMetal1 tracks over the
1,589 um row (about four fifths, before power straps). We split the staging
register into six 64-bit slices beside their banks instead, and broadcast the
16-bit word with its position, a strobe and the block number. The broadcast is
about 30 nets (estimate, fixed by the RTL). It runs along the pin edge of
banks 4 and 5, crosses rows 3 and 2 on TopMetal1 at the centre of the rows
(about 700 um), and runs along the south channel to the slices of banks 0 to
3. The six-bank write enable travels with it.

In the closing layout the broadcast does not cross at one place. The word
bits pass 120 repeaters and cross rows 3 and 2 on TopMetal1 in vertical runs
spread from x 688 to 2,022 um (die coordinates), with 13.7 of their 15.6 mm
of TopMetal1 over the macros. The longest net is 1,559 um, and the worst
bit keeps +4.54 ns of setup at the slow corner and +0.21 ns of hold at the
fast one (bus plan, section Routes and margins).

Bus plan
~~~~~~~~

The table lists each long bus with its registers at either end (stations),
its planned layers and its estimated length. Beside the estimate it gives
the longest routed net and the worst slack of the closing layout, setup at
the slow corner and hold at the fast one, as the bus plan measured them
(section Routes and margins, which gives each leg of a bus with its wire by
layer and its mean net length). A routed net is counted whole, with any
branch to a load outside the bus. The bus plan does not cover the cell FIFO
to parse bus, the word stream north and the descriptor push and pop, so
those four are not measured. Every bus that the table measures keeps at
least +3.08 ns of setup and +0.21 ns of hold. The tightest core legs are
not in the table: the mapping table's read (+1.55 ns, see Memories) and the
context loop from the capture registers through the forwarding mux and the
CRC step (+2.45 ns, bus plan).

.. list-table::
   :header-rows: 1
   :widths: 16 7 25 14 14 24

   * - bus
     - nets
     - stations
     - layers
     - length (mm), estimate / longest routed net
     - setup, slow / hold, fast (ns)
   * - cell FIFO to parse
     - 20
     - FIFO read side (west strip), parse input register
     - Metal3, Metal5
     - 0.9 / not measured
     - not measured
   * - word broadcast
     - about 30
     - parse output register, six staging slices
     - Metal5, TopMetal1
     - 2.4 / 1.56
     - +4.54 / +0.21
   * - context and mapping address
     - 12
     - word-2 register, SRAM inputs of ``u_ctx0``, ``u_ctx1``, ``u_map``
     - Metal4, TopMetal1, Metal5
     - 1.6 / 1.35
     - +3.62 / +0.43 to the context banks, +4.98 / +0.40 to ``u_map``
   * - word stream north
     - 18
     - parse output register, CRC delay line
     - Metal4, TopMetal1
     - 1.2 / not measured
     - not measured
   * - read address
     - 14
     - egress reader, bank input registers
     - Metal3, Metal4, Metal5
     - 2.0 / 2.94
     - +3.08 / +0.29
   * - read return
     - 64
     - six capture registers, return station, serializer
     - Metal3, Metal4, Metal5
     - 2.0 / 1.69
     - +4.27 / +0.26 into the return station, +6.46 / +0.21 on to the serializer
   * - link table to egress reader
     - 24
     - egress reader, ``u_link`` inputs and capture
     - Metal4, Metal5
     - 1.0 / 0.94
     - +4.16 / +0.39 into the link inputs, +6.98 / +0.26 from the capture
   * - descriptor push
     - 64
     - reassembly outcome register, completion queue
     - Metal4, Metal5
     - 0.9 / not measured
     - not measured
   * - descriptor pop
     - 64
     - completion queue, egress reader
     - Metal3, Metal5
     - 0.6 / not measured
     - not measured

Pad ring
~~~~~~~~

The cell bus is on the west edge and the packet bus on the east, each with its
own I/O supply pairs. Clocks, SPI, reset and test are on the north and south
edges. Each bus clock enters at the corner nearest its bus, and ``pb_pa``
sits at the south end of the east edge, next to ``pb_clk_out`` across the
corner, because it is captured on the clock fed back through that pad.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pads in order
   * - north, west to east
     - ``core_clk``, ``rst_n``, VDD, VSS, ``spi_sclk``, ``spi_cs_n``, IOVDD,
       IOVSS, ``spi_mosi``, ``spi_miso``, VDD, VSS
   * - south, west to east
     - ``cb_clk``, IOVDD, IOVSS, VDD, VSS, ``test_mode``, ``scan_en``, VDD,
       VSS, IOVDD, IOVSS, ``pb_clk``, ``pb_clk_out``
   * - west, south to north
     - ``cb_clav``, IOVDD, IOVSS, ``cb_data[0]`` to ``[4]``, VDD, VSS,
       ``cb_data[5]`` to ``[9]``, IOVDD, IOVSS, ``cb_data[10]`` to ``[14]``,
       VDD, VSS, ``cb_data[15]``, ``cb_soc``, ``cb_enb_n``, ``cb_prty``,
       IOVDD, IOVSS
   * - east, south to north
     - ``pb_pa``, ``pb_enb_n``, ``pb_sop``, IOVDD, IOVSS, ``pb_eop``,
       ``pb_mod``, ``pb_data[0]``, ``[1]``, IOVDD, IOVSS, ``pb_data[2]`` to
       ``[5]``, VDD, VSS, ``pb_data[6]`` to ``[9]``, IOVDD, IOVSS,
       ``pb_data[10]`` to ``[13]``, VDD, VSS, ``pb_data[14]``, ``[15]``,
       IOVDD, IOVSS

That is 12, 13, 30 and 33 pads, with 52 signal, 16 core supply and 20 I/O
supply pads in all. The 20 packet bus outputs can switch together, so each of
them has an I/O supply pair within five pads.

Each pad has a 70 um bond pad just outside it, a stack of every metal from
Metal2 to TopMetal2 joined by vias at each level. The bond opening is on
TopMetal2. A signal port is drawn on the bond pad's TopMetal1 and a supply
port on its TopMetal2, so that no signal shape lies on TopMetal2, which
carries power only.

Clock tree
~~~~~~~~~~

The core clock enters at the northwest corner and must reach ten macros and
the far flip-flops in the southeast corner within 3.5 ns of insertion from the
pad and 0.7 ns of skew. We build a trunk from the pad to the centre of the
middle band (about x = 978 um, y = 1,547 um) and grow a balanced tree from
there. The trunk runs south down the west strip on TopMetal1 (0.021 ohm per
square, five times lower than Metal5) and east along the middle band on
Metal5 with double width and spacing, about 2.4 mm in all. No sink is fed from
the trunk, so the flip-flops near the pad get the same tree depth as those in
the far corner. The farthest sink is about 2.6 mm from the root.

.. list-table:: Core clock insertion at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ns
   * - clock pad
     - 0.13
   * - trunk, about 2.4 mm with a buffer every 400 um
     - 0.8
   * - balanced tree to the leaves, with a clock gate
     - 1.7
   * - insertion
     - about 2.6

That leaves about 0.9 ns of the 3.5 ns limit. Each SRAM hangs on one branch
with its capture registers, tapped a level above them (see Memories).

In the closing layout the trunk has three ``sg13g2_buf_16`` buffers and ends
at the centre of the middle band (sign-off run 7's timing report). The clock
report measures the routed tree with extracted parasitics from the
``core_clk`` pin, and gives the same figures in ``func`` and ``shift`` and
in both releases. Skew is taken over the 6,415 core flip-flops, and each
SRAM's advance is the mean clock arrival at its capture registers less the
arrival at the macro.

.. list-table:: Core clock in the closing layout (clock report, run 9 and the own checks of sign-off run 7)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - insertion (ns)
     - skew over the flip-flops (ns)
     - SRAM advance (ns)
   * - slow
     - 1.755
     - 0.397
     - 0.345 to 0.921
   * - typical
     - 1.115
     - 0.248
     - 0.221 to 0.587
   * - fast
     - 0.758
     - 0.166
     - 0.148 to 0.396

The insertion stays well inside the 3.5 ns limit and the skew inside 0.7 ns.
The payload banks are clocked furthest ahead (0.80 to 0.92 ns at the slow
corner), ``u_link`` next (0.72 ns), the context banks 0.42 and 0.50 ns and
``u_map`` least (0.345 ns). The clean rebuild, with a tighter slew aim, had
0.36 to 0.69 ns at the slow corner and 0.363 ns of skew (run record First
route to GDS); the slew aim of the closing flow trades skew that no limit
needs for fewer hold cells (run record Repair and clock buffers).

``cb_clk`` enters at the southwest corner and runs as a spine up the west
strip, ``pb_clk`` at the southeast corner as a spine up the east strip.
``pb_clk_out`` is driven from the ``pb_clk`` pad by a short net to the next
pad. ``spi_sclk`` drives a small tree near the SPI pads.

Power grid
----------

The core ring sits inside the pad ring and is fed by the eight VDD and eight
VSS core pads. It has a VDD and a VSS line, each 10 um wide and 5 um apart,
5 um outside the core edge, on TopMetal2 along the north and south sides and
on TopMetal1 along the east and west sides. The I/O supplies are only in the
pad ring.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - layer
     - direction
     - use
   * - TopMetal2
     - horizontal
     - straps 6 um wide, a VDD and VSS pair every 90 um with 5 um between
       them, power only
   * - TopMetal1
     - vertical
     - straps 2.2 um wide, a VDD and VSS pair every 75.6 um with 5 um between
       them, about a fifth of the tracks
   * - Metal5
     - horizontal
     - over the macros only, straps 2 um wide, a pair every 16 um, tied down to
       the macros' Metal4 supply bars (VDDARRAY joins VDD) and up to
       TopMetal1
   * - Metal1
     - horizontal
     - standard cell rails 0.44 um wide, tied up to the TopMetal1 straps by via
       stacks

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um. The ring lines and the straps keep 5 um everywhere,
even where the rule does not bind, and the stubs from the core supply pads to
the ring are drawn the same way. The spacing check on the filled GDS of the
closing layout passes over 439 TopMetal2 polygons, 430 of them wider than
5 um, in both releases (run 9, as in the own checks of sign-off run 7).
The Metal5 pitch puts at least two pairs over the band near each macro's pin
edge, where the macro brings up only VDD.

Before layout the core was estimated at about 20 mW at the typical corner:
the SRAMs about 6 mW (about 110 pJ a write and 92 pJ a read, some 70
million accesses a second), the clock network about 10 mW and the logic the
rest. That is about 17 mA a rail, fed from eight pads, and we expected a
static drop well under 1% against the 3% limit. The design is flat, so the
whole limit belongs to this level.

Sign-off run 7 measured Release 1.1 on the workload run, with extracted
parasitics and the pad pins as the only sources. The core draws 14.52 mW from
VDD at the typical corner: the clock tree 4.16 mW, the registers 9.05 mW and
the other logic 1.16 mW. The SRAMs are counted at 0.14 mW by their Liberty
views, which give an access only a few fJ. At the kit datasheet's 118 pJ an
access (1024 x 64) and the workload's 26 million accesses a second over all
ten, they draw 2.61 mW, and the core 16.98 mW. The estimate of the accesses was
about two and a half times too high, and that of the clock network twice. The
static drop is 0.15% (1.79 mV) on VDD and 0.10% (1.21 mV) on VSS. At the fast
corner the core draws 20.68 mW with the SRAMs at the datasheet's energy, which
is the figure for the supply design (15.7 mA). Run 8 measured the
slow corner at 125 C: 12.26 mW from VDD on the workload (14.17 mW with the
SRAMs by datasheet), of which leakage is 0.083 mW, against 0.015 mW at the
typical corner and 0.035 mW at the fast one. The ten SRAMs leak 0.046 mW of
it, as their datasheets give, and the standard cells 0.037 mW; a hot die
adds nothing that the grid must carry. The I/O supply is in the
integration notes (section Supplies). The die is filled to the density rules
after routing.

Fill
----

Fill is added to the streamed GDS by ``scripts/fill.py``, in the top cell and
on each layer's filler datatype (22), from 10 um inside the seal ring's
opening. The density rules come from the kit's layout rules (sections 5.6,
5.9, 5.16 to 5.18, 5.22 and 5.25). The drawn densities without fill were
measured once, on the layout of 35736a2 before closure, when the fill was
designed, and they explain the design below; they were not measured again
on the closing layout. The last column is the density deck's own report on
the filled GDS of the closing layout in sign-off run 7 (Release 1.1 and run
8 the same, but Metal5 at 53.96%).

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 21 21

   * - layer
     - global density
     - any 800 x 800 um window
     - drawn alone (35736a2)
     - filled, global (closing layout, sign-off run 7)
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 29.0%
     - 36.50%
   * - GatPoly
     - at least 15%
     - \-
     - 12.0%
     - 16.47%
   * - Metal1 to Metal5
     - 35 to 60%
     - 25 to 75%
     - under 15% in the middle band
     - 43.70% (Metal2) to 53.97% (Metal5)
   * - TopMetal1, TopMetal2
     - 25 to 70%
     - \-
     - \-
     - 42.66% and 44.18%

The density deck ends with no marker in sign-off runs 4 to 7 and in run 8,
windows included. The lowest and highest windows were measured only on 35736a2
(run record DRC of the filled GDS).

The front end is the tight part. Activ and GatPoly fill may not lie over any
cell, pad or macro, and outside the cells (with 1.5 um kept clear of their
outlines) only 1.21 mm2 of the 9.51 mm2 die is left. Reaching 35% of Activ
needs 0.57 mm2 of Activ fill there, and 15% of GatPoly another 0.29 mm2, so
the two cannot sit side by side. The main tile therefore stacks them: a
4.9 um GatPoly square over a 4.5 um Activ square (0.2 um inside it, where
GFil.j asks 0.18), with a plain 4.9 um Activ square above it, on a
5.72 x 10.85 um pitch. That gives 72% Activ and 39% GatPoly locally.
Smaller stacked and Activ-only tiles take what is left.

The metals are filled in four passes. The first lays 5 x 2 um shapes 1.2 um
apart, which keeps open areas near 50% and so under the 60% global limit.
The next three lay 1 um wide shapes 0.6 um apart, along the layer's routing
direction, into the tracks between wires. Fill keeps 0.6 um from the layer's
own shapes (MFil.c asks 0.42), and Metal1 fill goes only over filler cells
and between cells. TopMetal1 and TopMetal2 get 5 x 10 um shapes 3.2 um apart
and 7.5 um from their own shapes. Each pass fills what the one before left,
with the shapes kept half their space inside each tile, so that no two tiles
can come closer than the rules allow.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - unit
     - estimated cells
     - measured
   * - cell bus side and cell FIFO at 64 words (128 in Release 1.2)
     - 3,000
     - not counted by unit
   * - parse, reassembly, CRC, trailer
     - 4,500
     - not counted by unit
   * - payload store (staging, capture, return)
     - 3,500
     - not counted by unit
   * - buffer manager
     - 1,500
     - not counted by unit
   * - completion queue at 32 entries
     - 5,500
     - not counted by unit
   * - egress reader, serializer, packet FIFO, packet bus side
     - 3,500
     - not counted by unit
   * - SPI, register file, counters
     - 5,000
     - not counted by unit
   * - resets, synchronizers, clock gates, scan muxes
     - 500
     - not counted by unit
   * - repair and tree buffers
     - about 5,000
     - 8,671 after routing in the closing layout, counted by the router's
       final report as 410 clock buffers, 1,582 clock inverters, 4,860 repair
       buffers and 1,819 repair inverters (run 9)
   * - total
     - about 32,000
     - 18,159 standard cells at synthesis with 32 entries (first placement);
       with 48, 29,517 standard cells after routing in the closing layout
       and 29,526 in Release 1.1 (run 9, fill and antenna diodes aside)

The estimate comes to about 32,000 cells with about 7,100 flip-flops, about
1,000 more than planned because the cell FIFO holds 64 words rather than 32.
The first synthesis was to count the cells by unit. Synthesis writes a flat
netlist in which most gates carry no unit name, and the units were not
counted. Without the buffers the estimate is about 27,000 cells, against the
18,159 standard cells and 6,824 flip-flops that synthesis gave at 32 entries.
The depth of the completion queue took up part of the difference, as
described in Buffer and queue sizes.

RTL freeze
----------

The RTL is frozen at this point, with ``CQ_DEPTH`` at 48. The table gives the
size of the frozen netlist and the outline that it sets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - from
   * - cells at synthesis
     - 20,370, of which 20,272 standard cells, 10 SRAMs and 88 pads
     - synthesis of the frozen RTL
   * - registers
     - 7,823
     - synthesis of the frozen RTL
   * - standard-cell area at synthesis
     - 505,350 um2
     - synthesis of the frozen RTL
   * - cells at synthesis for the closing layout
     - 20,491, of which 20,393 standard cells (507,452 um2), 10 SRAMs and
       88 pads, with 7,823 registers
     - synthesis in run 9 of Release 1.0's RTL and constraints
   * - standard cells after routing
     - 29,517 in the closing layout (29,526 in Release 1.1), against
       30,065 in the clean rebuild
     - the router's final report: run 9 and the clean rebuild
   * - core
     - 1,955.04 x 2,736.72 um, 5.350 mm2
     - 53% at 1.4:1, see Core and die
   * - die
     - 2,716 x 3,500 um, 9.506 mm2
     - core with about 380 um on each side, see Core and die
   * - starting utilization
     - 54.0%, and 56.1% with the scan flops at their own size (53.9% and
       56.1% in the CQ 48 placement)
     - floorplan check on the placement of the closing layout (run 9)

The CQ 48 placement counted 20,353 cells at synthesis, on the RTL before the
last change, which keeps the soft resets out of the reset synchronizers in
scan mode. The registers are the same 7,823 in both.

After the freeze an RTL change needs a reason from a report, a review or a
failing test. The change's record says which of the three it is and names
the report, the review row or the test. Release 1.0 has one such change:
35736a2 takes the reset off the ``pb_pa`` capture register, after the first
whole sign-off run failed removal on it (run record Sign-off runs). The
closing layout's synthesis counts 121 cells more than the freeze's, with the
same registers, after that change and the constraint changes of closure;
the difference was not traced cell by cell. Release 1.1 changes the
register file by an ECO (run record ECO of Release 1.1).

Releases
--------

Release 1.0 is the frozen RTL. Release 1.1 adds the read-and-clear counter
page at 20 to 2F and ID 4B530002 as an ECO on Release 1.0's routed database
(``eco/rtl.patch``; the ECO's scripts in ``flow/eco/`` ran up to commit
4bb8b03). Release 1.2 applies ``eco/release_1_2/rtl.patch`` on top and is
laid out afresh:

- The CB and PB soft resets go through ``bus_reset_sync`` (section Resets),
  so ``cb_clav`` and the packet bus outputs change only at an edge of their
  own clock.
- The cell FIFO holds 128 words, so a close command cannot lower
  ``cb_clav`` at the full cell rate (section Rate), and its write side
  decodes the read pointer into a register of its own.
- ID reads 4B530003.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure of Release 1.2
     - value
     - from
   * - cells and registers at synthesis
     - 22,882 cells, with 8,996 registers
     - synthesis in sign-off run 10
   * - core
     - 1,978.08 x 2,770.74 um (4,121 sites by 733 rows), 5.481 mm2, in the
       same 2,716 x 3,500 um die; about 365 um on each side
     - ``flow/release.mk``
   * - starting utilization
     - 54.1%, and 56.5% with the scan flops at their own size
     - floorplan check on Release 1.2's placement (run 10)

