Kwango-SAR interface
====================

This page says what is seen at the pins and in the registers of Kwango-SAR,
fully enough to verify the chip from it. The internal structure is in the
plan. All multi-bit values are written most significant bit first, and
addresses and constants in hexadecimal.

Pins
----

Every signal pin goes through a pad of the IHP SG13G2 I/O library. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut30mA``, ``spi_miso`` a tri-state
30 mA pad and ``pb_clk_out`` a bidirectional 30 mA pad whose input side feeds
the forwarded clock back into the chip.

========== ========= ===== ============================================================
pin        direction edge  function
========== ========= ===== ============================================================
core_clk   in        north core clock, 106 MHz
rst_n      in        north chip reset, active low, asynchronous assertion
spi_sclk   in        north SPI clock, up to 20 MHz, runs only during a transfer
spi_cs_n   in        north SPI chip select, active low
spi_mosi   in        north SPI data in
spi_miso   out (tri) north SPI data out, driven while ``spi_cs_n`` is low
cb_clk     in        south cell bus clock, 100 MHz, forwarded by the sender
test_mode  in        south 1 in scan modes, 0 in function
scan_en    in        south scan shift enable
pb_clk     in        south packet bus clock, 100 MHz, from the board
pb_clk_out out       south packet bus clock forwarded with the packet bus
cb_clav    out       west  cell available: room for a whole cell
cb_data    in 16     west  cell bus data; bits 7 to 0 are also the scan inputs
cb_soc     in        west  start of cell, with word 0
cb_enb_n   in        west  word valid, active low
cb_prty    in        west  odd parity over ``cb_data``
pb_data    out 16    east  packet bus data; bits 7 to 0 are also the scan outputs
pb_enb_n   out       east  word valid, active low
pb_sop     out       east  start of packet
pb_eop     out       east  end of packet
pb_mod     out       east  last word holds one byte
pb_pa      in        east  packet available: the receiver has room
========== ========= ===== ============================================================

The supply pads are 8 ``VDD`` and 8 ``VSS`` core pads and 10 ``IOVDD`` and 10
``IOVSS`` pads. The order of the pads on each edge is in the plan.

Cell bus
--------

The cell bus is a 16-bit UTOPIA Level 3 transmit interface in which
Kwango-SAR is the receiving (PHY) side. Every signal is sampled, and
``cb_clav`` changes, at the rising edge of ``cb_clk``.

A word is transferred at each rising edge at which ``cb_enb_n`` is low. A cell
is 27 words:

===== ======================================== ==============================================
word  bits 15 to 8                             bits 7 to 0
===== ======================================== ==============================================
0     header byte 1                            header byte 2
1     header byte 3                            header byte 4: bits 3 to 1 PTI, bit 0 CLP
2     UDF: bits 15 to 11 ignored, bits 10 to 8 UDF: connection index bits 7 to 0
      connection index bits 10 to 8
3..26 payload bytes 0, 2, ... 46               payload bytes 1, 3, ... 47
===== ======================================== ==============================================

``cb_soc`` is high with word 0 and low with every other word. ``cb_prty`` makes
the 17 bits ``cb_data`` and ``cb_prty`` odd. The sender may pause a cell by
holding ``cb_enb_n`` high; idle cycles between and inside cells are free.

``cb_clav`` high at a rising edge means that the chip will take the rest of
the cell in progress and one more whole cell. The sender samples ``cb_clav``
and may begin a cell (word 0) only after an edge at which it saw ``cb_clav``
high and after which it has begun no other cell. The edge that samples word 0
of a cell counts as after its beginning, so ``cb_clav`` seen high there
permits the next cell. With cells sent back to back and the core clock
running, ``cb_clav`` stays high, so a cell can be sent every 27 cycles of
``cb_clk`` (3.70 million cells a second). This holds while software issues
table commands, CLOSE included.

``cb_clav`` is low while the cell bus side, the core datapath or the cell
FIFO is in reset, and until the core has initialised its tables after
``rst_n``. A reset voids a permit. A cell begun on one while the reset lasts
is lost without a count, and one begun after it, before ``cb_clav`` is high
again, may be taken or lost.

Input errors are handled cell by cell:

============================================== =====================================================
condition                                      result
============================================== =====================================================
parity error in any word of a cell             cell dropped, DROP_PARITY counts it
``cb_soc`` before word 26 of a cell            the cut cell dropped, DROP_RUNT counts it; the new word is word 0 of the next cell
word without ``cb_soc`` after word 26          word discarded, DROP_LONG counts it; the 27 words before it form a normal cell
word without ``cb_soc`` while no cell is open  word discarded, DROP_LONG counts it
cell bus reset during a cell                   the cut cell dropped, DROP_RUNT counts it if the core had taken part of it
DP soft reset during a cell                    the cut cell lost without a count, as are the frames in progress
word after a reset or clear of the cell FIFO   words discarded without a count up to the next ``cb_soc``
word that finds the cell FIFO full             the word and the rest of its cell discarded without a count (the sender
                                               did not keep to ``cb_clav``); the part already in the FIFO is then a
                                               cut cell
============================================== =====================================================

A parity error in the word that carries ``cb_soc`` still starts a new cell,
which is then dropped.

Cells and frames
----------------

Each cell is taken by the core in the order in which it arrived. A cell whose
PTI bit 2 is 1 (OAM, RM or reserved) is dropped and counted in DROP_OAM. A
user cell (PTI bit 2 is 0) belongs to the connection in its UDF word; PTI bit
1 is the EFCI bit and PTI bit 0 marks the last cell of a frame. Checks are made
in this order, and the first that fails decides the outcome and the counter:

1. parity (DROP_PARITY), cut (DROP_RUNT), OAM (DROP_OAM);
2. the connection's mapping entry has ENABLE 0 (DROP_DISABLED). If the
   connection had an open frame, its blocks are freed and its context is set
   idle. The frame is not counted again. A discarding connection returns to
   idle too.
3. the connection is discarding: the cell is dropped without a count, and a
   last cell returns the connection to idle.
4. the cell would make the frame longer than MAX_CELLS + 1 cells
   (DROP_OVERSIZE, counted once for the frame): the frame's blocks are freed,
   and the connection discards up to and including the frame's last cell.
5. no block is free beyond the two that the free list keeps (DROP_NO_BLOCK,
   counted once for the frame): handled as oversize.

An accepted cell counts in CELLS_ACCEPTED, and its 48 payload bytes are
stored in one block of the shared buffer. On the last cell the CPCS trailer
is checked. The trailer is the last 8 bytes of the last cell: CPCS-UU (byte
40), CPI (byte 41), length L (bytes 42 and 43) and CRC (bytes 44 to 47). With
N cells in the frame, the frame is good when, in this order of checking:

========================================================= ===============
condition                                                 counter if not
========================================================= ===============
CRC-32 over all 48 N bytes leaves the residue C704DD7B     DROP_CRC
L is not zero                                              DROP_ZERO
CPI is zero                                                DROP_CPI
ceil((L + 8) / 48) equals N                                DROP_LENGTH
a completion-queue entry is free                           DROP_CQ_FULL
========================================================= ===============

The CRC register starts at FFFFFFFF. For each byte, most significant bit
first, the register is shifted left by one, and 04C11DB7 is added (XOR) when
the bit shifted out differs from the data bit. The residue is the register's
value after the last byte; it is not inverted.

A good frame counts in FRAMES_QUEUED and is sent on the packet bus; a bad
frame's blocks are freed at once. A frame whose last cell has been accepted
is either queued or dropped and counted, so no frame is lost without a count,
except to a DP soft reset or ``rst_n`` (see Resets).

Frames of one connection leave in the order in which their last cells
arrived, and so do frames of different connections.

Packet bus
----------

The packet bus is a 16-bit POS-PHY Level 3 style transmit interface in which
Kwango-SAR is the link layer. Outputs change after the rising edge of
``pb_clk`` and are timed to ``pb_clk_out``, which the chip forwards from
``pb_clk``. The receiver samples at the rising edge of ``pb_clk_out``.

Each good frame leaves as one packet of L + 2 bytes, two bytes a word, the
first byte on ``pb_data[15:8]``:

============ =================================================================
word         contents
============ =================================================================
0            the Q.922 address: bits 15 to 8 are DLCI[9:4], C/R, EA = 0;
             bits 7 to 0 are DLCI[3:0], FECN, BECN, DE, EA = 1
1 and later  payload bytes 0 to L - 1 of the CPCS-PDU; trailer and pad are
             not sent
============ =================================================================

``pb_sop`` is high with word 0 and ``pb_eop`` with the last word. ``pb_mod``
is high with the last word when it holds one byte, which is then on
``pb_data[15:8]`` with ``pb_data[7:0]`` zero. A word is valid where
``pb_enb_n`` is low; while it is high, ``pb_data``, ``pb_sop``, ``pb_eop``
and ``pb_mod`` are zero.

The Q.922 fields follow FRF.8:

====== ============================================================================
field  value
====== ============================================================================
DLCI   from the connection's mapping entry
C/R    bit 0 of the CPCS-UU byte
FECN   the EFCI bit (PTI bit 1) of the frame's last cell
BECN   0
DE     by the entry's DE_MODE: 0 or 3, 1 if any cell of the frame had CLP = 1;
       1, always 0; 2, always 1
====== ============================================================================

``pb_pa`` is sampled at the rising edge of ``pb_clk_out``. The receiver holds
it high while it can take more words. After the first edge at which
``pb_pa`` is seen low, the chip sends at most 4 more words until an edge at
which it is seen high again, counting a word at the edge at which it is seen
high again; the receiver must keep room for them. A packet may be paused
between any two words.

Packet bus reset. ``rst_n`` sets ``pb_enb_n`` high at once. The soft reset
PB sets it high after a rising edge of ``pb_clk``, within four ``pb_clk``
cycles of the reset's start, with the other outputs zero as in any idle
cycle. Either way the packet on the bus ends without ``pb_eop``. The frame
that the chip was sending is dropped, its blocks are freed and
FRAMES_ABORTED counts it, and the next packet starts with ``pb_sop``. No packet is ever spliced from two frames, and no packet starts
without ``pb_sop``. The counters are kept in the core clock domain, so
FRAMES_SENT counts a frame once its last word is in the packet FIFO. A frame
that is wholly in the FIFO when the packet bus side is reset is lost and
counted only as sent; a frame that the core was still reading counts in
FRAMES_ABORTED. A frame whose header word had not yet entered the FIFO is
sent again from its start and is not counted as aborted.

SPI
---

SPI is mode 0: ``spi_sclk`` is low when idle, ``spi_mosi`` is sampled at the
rising edge, and bits go most significant first. A transfer starts when
``spi_cs_n`` falls and ends when it rises; every transfer starts with an
8-bit command:

========== ==========================
bits       meaning
========== ==========================
7          1 read, 0 write
6 to 0     register address
========== ==========================

A write sends 32 data bits after the command, 40 bits in all. The write takes
effect once the 40th bit has been sampled; a transfer that ends earlier is
ignored.

A read sends the command, then 8 turnaround bits (their value is ignored),
and then receives 32 data bits, 48 bits in all. ``spi_miso`` changes after
the rising edge of ``spi_sclk`` and the master samples it at the next rising
edge. Data bit 31 is driven after the edge that samples the last turnaround
bit and is sampled at the next edge. During the command and turnaround bits
``spi_miso`` is 0. The value read is the register's value at the time of the
command's last bit.

``spi_miso`` is driven while ``spi_cs_n`` is low and released (high
impedance) while it is high. ``spi_cs_n`` must stay high for at least 100 ns
between transfers. ``spi_sclk`` may run at up to 20 MHz. The master may
change ``spi_mosi`` and ``spi_cs_n`` up to 45% of the period after a rising
edge of ``spi_sclk``, and the master needs ``spi_miso`` 45% of the period
before the rising edge at which it samples it. The master samples nothing in
the first two periods after ``spi_cs_n`` falls.

The register file is reset by ``rst_n`` alone and is accessible whenever
``rst_n`` is high and ``spi_cs_n`` has been high at its release, including
during the soft resets and the table initialisation.

Registers
---------

Registers are 32 bits wide; bits not listed read 0 and are ignored on write.
Addresses not listed read 0, and a write to them is ignored.

======= =============== ====== ========== ===================================================
address name            access reset      contents
======= =============== ====== ========== ===================================================
00      ID              R      4B530003   fixed identifier of the revision
01      CONTROL         RW     0          soft resets: bit 0 CB, bit 1 PB, bit 2 DP
02      STATUS          R      \-         bit 0 INIT_DONE, bit 1 CELL_PORT_OPEN,
                                          bit 2 PACKET_PORT_OPEN, bit 3 TABLE_BUSY
03      MAX_CELLS       RW     3FF        bits 9 to 0: largest frame in cells, minus one
04      FREE_BLOCKS     R      \-         bits 10 to 0: blocks on the free list
05      CQ_LEVEL        R      \-         bits 6 to 0: frames waiting; bits 22 to 16: CQ_DEPTH
06      TABLE_ADDR      RW     0          bits 10 to 0 index; bits 13 to 12 table:
                                          0 mapping, 1 context, 2 link
07      TABLE_DATA_LO   RW     0          data bits 31 to 0
08      TABLE_DATA_HI   RW     0          data bits 63 to 32 (context only)
09      TABLE_CMD       W/R    0          write: bit 0 READ, bit 1 WRITE, bit 2 CLOSE;
                                          read: bit 0 BUSY
10..1F  counters        R/W    0          32 bits each, wrap at the top; a write clears one,
                                          a read does not
20..2F  read and clear  R      0          counters 10 to 1F again; a read clears the counter
                                          (added in Release 1.1)
======= =============== ====== ========== ===================================================

ID. Release 1.2 reads 4B530003, Release 1.1 4B530002 and Release 1.0
4B530001. Release 1.0 has no page at 20 to 2F. There a read returns 0 and
clears nothing, and a write is ignored, as at any address not listed.

CONTROL. Writing 1 to a bit starts that soft reset, which lasts 32 core clock
cycles and then ends by itself; the bit reads 1 while it lasts. Writing 0
does nothing.

STATUS. INIT_DONE is 1 once the table initialisation after ``rst_n`` or a DP
soft reset has finished. CELL_PORT_OPEN and PACKET_PORT_OPEN are 1 while the
cell FIFO and the packet FIFO are open on both sides, which they can be while
INIT_DONE is still 0. TABLE_BUSY is 1 from a TABLE_CMD write until the
command is done.

Counters, with the read-and-clear address of each (added in Release 1.1):

======= ============== ================= ==========================================
address read and clear name              counts
======= ============== ================= ==========================================
10      20             CELLS_ACCEPTED    user cells stored in a frame
11      21             FRAMES_QUEUED     good frames put in the completion queue
12      22             FRAMES_SENT       frames handed whole to the packet FIFO
13      23             DROP_PARITY       cells with a parity error
14      24             DROP_RUNT         cells cut short
15      25             DROP_LONG         words discarded outside a cell
16      26             DROP_OAM          OAM, RM and reserved cells
17      27             DROP_DISABLED     cells of disabled connections
18      28             DROP_CRC          frames with a bad CRC
19      29             DROP_ZERO         frames with length 0
1A      2A             DROP_CPI          frames with CPI not 0
1B      2B             DROP_LENGTH       frames whose length does not fit the cell count
1C      2C             DROP_OVERSIZE     frames over MAX_CELLS + 1 cells
1D      2D             DROP_NO_BLOCK     frames that found no free block
1E      2E             DROP_CQ_FULL      good frames that found the completion queue full
1F      2F             FRAMES_ABORTED    frames cut by a packet bus reset while read
======= ============== ================= ==========================================

A write to a counter clears it. An event of that counter in the core cycle of
the clear counts 1 in the new value.

Read and clear (added in Release 1.1). Address 20 + n reads counter 10 + n.
The read returns the same value as at 10 + n, the counter's value at the
command's last bit, and clears the counter in the core cycle in which that
value is taken. An event in that cycle counts 1 in the new value, as for a
clearing write, so no event is lost or counted twice between two reads. A
write to 20 to 2F is ignored, and reads of 10 to 1F leave the counter as it
is.

A read of 20 to 2F clears its counter once the command's last bit has been
sampled, whether or not the transfer goes on. A read that ends before its 32
data bits are out has still cleared the counter, and the value it would have
returned is lost, so software must not cut such a read short. A transfer that
ends before the command's last bit has no effect.

Tables
------

The tables are reached through TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI and
TABLE_CMD. A READ copies the entry into the data registers; a WRITE copies the
data registers into the entry. A READ of a mapping or link entry sets the
rest of TABLE_DATA_LO to 0 and leaves TABLE_DATA_HI as it was. Software
writes TABLE_CMD only while BUSY is 0; a command written while BUSY is 1 is
ignored. A READ or WRITE is done at most 32 core cycles after the write's
40th bit, so a TABLE_CMD write followed by a STATUS or data read in the next
SPI transfer always finds it done (at 20 MHz that read's command ends 477.5
ns, about 50 core cycles, after the 40th bit). A CLOSE waits until the core is
between two cells, so while the sender pauses inside a cell it waits too;
software reads BUSY before the next command. While INIT_DONE is 0, table
commands are ignored.

Mapping table, one 16-bit entry for each of the 2,048 connections, in
TABLE_DATA_LO bits 15 to 0:

====== ==========================================
bits   field
====== ==========================================
15..6  DLCI
5      ENABLE
4..3   DE_MODE
2..0   reserved, read as written
====== ==========================================

Context table, one 64-bit entry for each connection:

====== ==============================================
bits   field
====== ==============================================
63..32 CRC residue so far
31..22 cells so far, minus one
21..12 head block
11..2  tail block
1..0   state: 0 idle, 1 open, 2 open with CLP seen, 3 discarding
====== ==============================================

Link table, one 10-bit entry for each of the 1,024 blocks, in TABLE_DATA_LO
bits 9 to 0: the next block of the chain or of the free list.

CLOSE frees the open chain of connection TABLE_ADDR[10:0] and sets its
context idle. The command enters the cell pipeline between two cells, so a
cell of that connection that arrived before it is handled before it, and one
that arrives after it starts a new frame. A close of an idle connection does
nothing. To take a connection out of service, software clears ENABLE and then
issues CLOSE.

After ``rst_n`` every mapping entry is 0 (every connection disabled), every
context is idle and every block is on the free list. A DP soft reset makes the
contexts idle and the free list whole again, and keeps the mapping table.

Where requests meet
-------------------

=========================================== ==================================================================
requests                                    outcome
=========================================== ==================================================================
table READ or WRITE of a mapping entry      the cell pipeline reads each entry once, with its cell's word 2;
and a cell of that connection               a cell uses the entry as before or after the write, and the order
                                            is free within the cell time in which the write is done
context WRITE and a cell of that connection software writes contexts only of idle, disabled connections; a
                                            write to any other is performed, but its outcome is not specified
context READ and a cell of that connection  the value before or after the cell; the order is free
link READ or WRITE and the datapath         done in a free cycle of the link table; a WRITE is only for tests
                                            after a DP soft reset, and its outcome is not specified otherwise
CLOSE and cells of the same connection      ordered as above, by arrival
allocation and freeing of blocks            a freed chain joins the tail of the free list and an allocation
                                            takes the head; a block is never given to two frames, and every
                                            block is free, in an open frame, or queued
payload write and payload read              the write of a cell and the reads of the packet bus never meet on
                                            a block: a block is read only after its frame was queued
context write-back and the next cell's read the next cell sees the context as the cell before it left it
completion queue full with a frame leaving  the leaving frame's entry is free for the new one in the same cycle
counter clear and that counter's event      the event counts 1 in the new value, for a write to 10 to 1F and
                                            for a read of 20 to 2F (added in Release 1.1); the value read
                                            holds every event before that cycle
read of 20 to 2F and a soft reset           the counters are kept through the soft resets, so the read
                                            returns and clears the counter as at any other time (added in
                                            Release 1.1)
=========================================== ==================================================================

Resets
------

========== ========================================= ===============================================================
reset      minimum length                            what it does alone
========== ========================================= ===============================================================
rst_n      100 ns, with every clock but SPI running  everything: registers, counters and all tables are initialised;
                                                     ``spi_cs_n`` must be high while it is released
CB (soft)  32 core cycles, by itself                 the cell FIFO is cleared, a cell in transfer is lost, a cell
                                                     partly taken by the core is dropped as a runt; frames and
                                                     queues are kept
PB (soft)  32 core cycles, by itself                 the packet FIFO is cleared and the frame being sent is aborted
                                                     as above; other frames stay queued
DP (soft)  32 core cycles, by itself                 the datapath restarts: frames in progress and queued frames are
                                                     lost without a count, both FIFOs are cleared, the context and
                                                     link tables are initialised; the register file, counters and
                                                     mapping table are kept
========== ========================================= ===============================================================

``rst_n`` acts at once. The soft resets CB and PB reach their bus side at a
rising edge of ``cb_clk`` or ``pb_clk``, within four cycles of that clock
after the reset's start, and ``cb_clav`` and the packet bus outputs change
only at those edges.

A port accepts nothing while any logic behind it is in reset, and opens again
when both sides of its FIFO are out of reset and the tables are initialised
(about 1,030 core cycles after ``rst_n`` or a DP soft reset ends).

Workload envelope
-----------------

The chip sustains one cell every 27 ``cb_clk`` cycles without losing a good
frame while the traffic stays inside this envelope:

- at most 128 connections have an open frame at a time;
- frames are 1 to 12 cells long;
- the blocks of open and queued frames never exceed 960;
- the frames whose last cell has arrived but which have not left number at
  most CQ_DEPTH, counted at the rate at which the packet bus sends them
  (L + 2 bytes at 2 bytes each ``pb_clk`` cycle while ``pb_pa`` is high).

Frames of many connections that end together exceed the last bound; the
sender then has to stagger the frame ends. Traffic beyond the envelope is
handled with drops, each counted by its cause.
