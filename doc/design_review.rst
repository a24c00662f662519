Kwango-SAR design review
========================

The plan was reviewed against the requirements before design work started.
Each row is a fault shown by working a concrete case through the plan, with
its fix in the plan or the interface specification and the test or run that
covers it. Rows R1 to R13 come from the first review and S1 to S5 from a
second reading of the fixed plan, in which nothing was run. Tests are runs of
the top-level testbench, named by their ``+test=`` argument. Block
conservation (every block free, in an open frame or queued, and none twice) is
checked at the end of every bench run. For R9 to R12 the last column also
gives the measured figures, each with the run that gave it, and the runs are
named as in the plan (at its head). The last figure of each is that of the
closing layout, the routed database of Release 1.0 that Release 1.1 keeps,
with the run that last measured it; earlier figures show how the fix was
reached.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A cell of connection C is dropped (parity error in word 26, a runt, a
       cell cut by a cell bus reset) and the next cell of C follows back to
       back. The forwarding mux hands it the dropped cell's state, so its
       block is linked after one that was never written.
     - blocking
     - Forwarding comes only from the write-back-pending register, which a
       drop that leaves the context unchanged never loads.
     - ``+test=review``, each of the three drops followed back to back by a
       cell of the same connection
   * - R2
     - A ``reset_sync`` on ``spi_sclk`` loses the first two bits after reset,
       and raising ``spi_cs_n`` 25 ns after the last bit clears the command
       before the core has taken it, which reads as a second, all-zero
       command.
     - serious
     - No ``reset_sync`` in the SPI domain. ``spi_cs_n`` clears only the bit
       counter and shift register, the holding register and toggle are reset
       by ``rst_n`` alone, and ``rst_n`` is released while ``spi_cs_n`` is
       high.
     - ``+test=spi``, first access after each reset, ``spi_cs_n`` raised half
       a period after the last bit, back-to-back transfers at 20 MHz
   * - R3
     - A packet bus reset in the middle of a frame lets the reader write the
       rest of the frame, which leaves without SOP and is spliced onto the
       next packet.
     - serious
     - A packet bus reset aborts the frame being sent, frees and counts it,
       and ``packet_egress`` discards words up to the next SOP.
     - ``+test=resets``, packet bus reset at every word of a frame and in
       every cycle of a FIFO transfer
   * - R4
     - The mapping table is never initialised, so cells leave under random
       DLCIs long before software can write 1,024 words.
     - serious
     - The reset-time pass clears the mapping table with the link and context
       tables, and every connection starts disabled.
     - four-state reset simulation, ``+test=resets`` with traffic before any
       mapping write
   * - R5
     - Connections disabled in the middle of a frame never see their last
       cell and keep their blocks, until every later frame drops. A direct
       context write to a live connection is overwritten by a write-back.
     - serious
     - A close command in a cell slot frees the open chain, a cell of a
       disabled connection does the same, and software writes contexts only
       of idle, disabled connections.
     - ``+test=review``, disable and close in the middle of frames, free count
       back to its reset value
   * - R6
     - The allocator's link read at the free-list head meets a freed chain
       pushed at the head, so a chain leaks or one block goes to two frames.
     - serious
     - Pop at the head, push at the tail, and never allocate below two free
       blocks.
     - ``+test=review``, one-cell frames at full rate with the free list near
       empty
   * - R7
     - A read issued in the cycle before the six-bank write reaches the
       serializer a cycle late, and two reads can meet at the return station.
     - serious
     - The write is announced a cycle ahead and the reader issues nothing
       into it, so every read takes four cycles.
     - bench assertion on every read in every run, ``+test=workload``
   * - R8
     - 128 interleaved connections with 32-cell frames need about 2,100 of the
       1,024 blocks, so frames drop while the rate goal still passes.
     - serious
     - The interface specification states the envelope, the workload keeps
       inside it and fails on any lost frame, and a run beyond it shows the
       drops by cause.
     - ``+test=workload``, ``+test=overload``
   * - R9
     - ``cb_clav`` needs 4.83 to 4.97 ns from the ``cb_clk`` pin through the
       pads against the 4.72 ns that its budget leaves.
     - blocking, target
     - None that meets the limit, which is kept. The register sits beside its
       pad, clocked straight from the ``cb_clk`` pad, and the miss stays
       listed with its figure.
     - placement run, slow-corner timing of ``cb_clav``, and the sign-off run.
       Measured: -0.08 ns with ideal clocks and -1.08 ns through the
       unbuffered pad net (CQ 48 placement), -0.60 ns routed with the register
       clocked from the pad (clean rebuild, the router's report). Closing
       layout: -0.263 ns at the slow corner in sign-off run 7, both releases,
       listed in ``signoff/pending``.
   * - R10
     - ``pb_pa``, timed to ``pb_clk_out`` and captured on ``pb_clk``, misses
       setup by 0.17 to 0.30 ns through the input pad's falling delay.
     - blocking
     - ``pb_clk_out`` uses a bidirectional pad, and ``pb_pa`` is captured on
       the clock fed back through it and passed to ``pb_clk`` at a fixed
       phase, at one cycle more of back-pressure reaction.
     - placement run, slow-corner timing of ``pb_pa``, ``+test=overload``
       checking the stop margin. Measured: +3.17 ns with the pad delays in
       (run record The forwarded packet bus clock), +3.46 ns through the pads
       (CQ 48 placement). The routed -1.49 ns of the clean rebuild is not
       valid, because that report starts the fed-back clock at the
       ``pb_clk_out`` pad with no source latency (row C4). Closing layout:
       +0.28 ns of setup at the slow corner and +1.02 ns of hold at the fast
       one in sign-off run 7, both releases; ``+test=overload`` passes in the
       same run's bench.
   * - R11
     - Packet bus output hold at the fast corner is -0.43 ns, because the data
       and forwarded-clock pads do not cancel under 5% derating.
     - serious
     - About 0.45 ns of delay on the packet bus outputs, with about 3.3 ns of
       setup left.
     - placement run, fast-corner output hold of the packet bus. Measured:
       -0.44 ns through the pads before repair (CQ 48 placement). Closing
       layout: +0.32 ns after hold repair (``pb_enb_n``), with +1.44 ns of
       setup left at the slow corner (``pb_data[2]``), in sign-off run 7,
       both releases.
   * - R12
     - Five macro rows, a 700 um band and two 200 um channels leave too little
       height for halos, and a 384-bit write bus over rows 2 and 3 would take
       most of the TopMetal1 tracks there.
     - minor
     - Edge rows flush with the core edge, channels and band sized with the
       10 um halos counted, and the staging register split into six slices
       fed by a 16-bit word broadcast.
     - placement run, congestion map and global-route overflow over the south
       rows. Measured: no overflow at placement (first placement, CQ 48
       placement). Closing layout (run 9): the global route leaves 9 gcell
       edges over the adjusted capacity by 10 tracks in all, each with free
       tracks, none over rows 1 and 2 or the south channel, and detailed
       routing ends with no violations; sign-off run 7's routing check passes
       6 of 6 items in both releases.
   * - R13
     - Lesser cases. Soft resets joined after the ``reset_sync`` release
       asynchronously and can reset a chain in shift. A full queue with a pop
       in the same cycle drops a good frame. ``spi_miso`` on a plain output
       fights other slaves. A 16-word cell FIFO cannot honour ``cb_clav``. The
       queue depth moves the size by 4,800 cells across its range, not 2,400.
     - minor
     - Soft resets into the reset synchronizers (CB and PB through a
       synchronizer on their bus clock), a same-cycle pop counts as room, a
       tri-state ``spi_miso`` pad, a 128-word cell FIFO, sizes corrected. A claim that pad inputs need a driving cell was not taken,
       because the sign-off run accepts an input transition on pad ports.
     - ``+test=overload`` (queue full with egress active), ``+test=spi``
       (``spi_miso`` released), ``+test=workload`` (``cb_clav`` high at full
       rate), scan shift simulation through every chain, first synthesis
   * - S1
     - A soft reset that also resets the register file re-runs a pending SPI
       request or leaves its own CONTROL bit set, and the chip locks up until
       ``rst_n``.
     - blocking
     - The register file and the core end of the SPI handshake are reset by
       ``rst_n`` only, the datapath has its own ``reset_sync``, and a timer in
       the register file ends each soft reset.
     - ``+test=resets``, each soft reset alone in the middle of traffic with
       an SPI access in the first cycle after it
   * - S2
     - Context changes by disabled-connection drops and close commands were
       not forwarded, so the next cell of the connection read a stale open
       context and its chain was freed twice.
     - blocking
     - The write-back-pending register holds the latest context write of any
       kind, failed frames, drops that free a chain and closes included.
       Only drops that leave the context unchanged leave it alone.
     - ``+test=review``, a close, a disabled drop and a failed frame, each
       followed back to back by a cell of the same connection
   * - S3
     - A reset of one domain cleared the FIFO registers of the running domain
       asynchronously, in the middle of its own transfers.
     - serious
     - Each FIFO side is cleared asynchronously only by its own reset. The
       running side sees the peer's alive flag through a synchronizer, clears
       itself synchronously, and reopens by the two-phase alive handshake.
     - ``+test=resets``, each domain reset alone in every cycle of a FIFO
       transfer, with the other domains running
   * - S4
     - 128 four-cell frames that end in phase fill a 32-entry queue after
       about 45 ends, inside the envelope as first stated, so good frames
       were lost.
     - serious
     - The envelope also bounds blocks in use and frames waiting at the
       packet bus rate. The workload staggers frame ends and fails on any
       dropped frame.
     - ``+test=workload``, ``+test=overload`` (in-phase ends counted as
       DROP_CQ_FULL)
   * - S5
     - A frame could be queued before the link to its last block was written,
       so the reader could follow a stale link.
     - serious
     - A descriptor is pushed only after the last payload write and the
       acknowledged last append.
     - bench assertion on every push, ``+test=review`` with the link table
       kept busy

Findings of the layout closure
------------------------------

These rows come from sign-off runs of the routed chip. Each changed the
design or its constraints, and the last column names the check that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The cell bus, packet bus and SPI clocks were timed against each other
       as if synchronous, so ``cb_data[6]`` into the scan input of the pb_pa
       capture flop missed hold by 3.30 ns in function.
     - serious
     - Every pair of bus clocks with paths has a bound of one bus period
       (``set_max_delay -ignore_clock_latency``) and no hold relation, in
       both modes.
     - sign-off constrained, exceptions and slack (``runs/10_closure_timing.rst``)
   * - C2
     - The pb_pa capture flop is clocked after the ``pb_clk_out`` pad's round
       trip, so in shift no chain position gave it hold (-4.30 ns).
     - blocking
     - A lockup latch, open while pb_clk is low, sits between chain 6's scan
       input and the flop.
     - floorplan check (misses a chain without it), scan flush, sign-off
       hold in shift
   * - C3
     - Shift mode lets scan and cell bus inputs change at the clock edge,
       while the registers see it 1.4 to 3.4 ns later. The flow repaired
       hold in function only.
     - blocking
     - A flow stage after the clock tree repairs hold with the shift
       constraints alone and holds its delay cells. The cell bus pins into
       core_clk registers, which are only scan inputs, are bounded by two
       core periods.
     - sign-off hold in shift, setup in function
   * - C4
     - The layout tool's timer gives the fed-back clock no latency, so the
       flow repaired pb_pa against a view 5 ns from sign-off's.
     - serious
     - During layout the fed-back clock starts at the pad's core-side pin,
       and pb_pa is timed to it with the same budget.
     - correlation table in ``runs/10_closure_timing.rst``
   * - C5
     - LVS found 41 to 225 faults a pad type. The metal fill took the pads'
       inner cells, whose names share the standard cells' prefix, for
       standard cells and filled over their metal.
     - blocking
     - The fill keeps clear of every level of the pad, corner and I/O filler
       hierarchy. The signal ports are drawn on the bond pads' TopMetal1.
     - sign-off LVS (28 of 28) and routing (6 of 6), first in run 3 and last
       in sign-off run 7, both releases
   * - C6
     - Sign-off timed the pads with the platform's 1.35 V and 1.65 V views,
       which hid a 0.26 ns miss on ``cb_clav`` and a 0.07 ns miss on the
       cell bus inputs.
     - serious
     - The pads' views of each corner's own supply are named in the sign-off
       configuration. Each scan input has its own buffer off the cell bus
       pin. ``cb_clav`` stays a listed miss, as the plan expected.
     - sign-off slack, first in run 3 and last in sign-off run 7 (both
       releases, -0.263 ns on ``cb_clav``, +0.08 ns on the cell bus inputs),
       ``doc/bus_plan.rst``
   * - C7
     - The fill missed the density rules: Activ 32.45% and GatPoly 13.10%
       globally, Metal1 and Metal2 just under 35%, and 47 windows of
       800 um under 25% in the densely routed middle band.
     - blocking
     - Activ fill stacks under GatPoly fill between the cells, and the metal
       fill adds narrow shapes along the routing tracks, 0.6 um from the
       wires.
     - sign-off DRC (density), first in run 4 and last in sign-off run 7
       (both releases) and run 8 (Release 1.1), no marker

Read and clear of Release 1.1
-----------------------------

These rows come from working cases through the RTL change of Release 1.1,
the read-and-clear page at 20 to 2F and ID 4B530002, against the interface
specification. The change is made as an ECO on the routed Release 1.0
database, so some rows are faults that a netlist patch can have and the RTL
has not. Tests are runs of the ECO testbench, which adds ``+test=read_clear``
to the top-level testbench, and the sign-off checks of the ECO layout. Their
results are in the ECO's run records (``runs/19_eco_read_clear.rst`` and
``runs/20_signoff_run7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A read of 20 to 2F lands in the core cycle of its counter's own
       event, and the event is lost, or counted both in the value read and
       in the new value.
     - serious
     - The clear loads the counter with that cycle's event, as a clearing
       write does, and the value read holds every earlier event.
     - ``+test=read_clear``, sustained workload with a read and clear of
       every counter at random times. For each counter the values read plus
       its final value must equal the model's count. Events of all 16
       counters are then made one at a time, and reads placed on an event's
       own cycle must occur for each counter but FRAMES_ABORTED, whose
       event follows the CONTROL write too closely for any read at the pins
       (``runs/20_signoff_run7.rst``).
   * - E2
     - Each counter's clock gate is opened only by its event or its clear.
       A netlist patch that adds the read clear to the register inputs but
       not to the gate enable leaves an idle counter uncleared, and the next
       read returns the old count again.
     - blocking
     - In the RTL the read clear joins the write clear in each counter's
       clear term, which feeds both. The netlist patch changes the page
       decode and the write strobe ahead of every clear term, so both see
       it too.
     - ``+test=read_clear``, an idle counter read and cleared reads 0
       afterwards (an RTL patch of the register inputs alone failed it, and
       the sum check too); sign-off equiv of the ECO layout, which proves
       every clock gate's enable
   * - E3
     - A decode that clears on reads of 10 to 1F, or acts on writes to 20 to
       2F, breaks software written for Release 1.0, and an unchanged ID
       hides the revision.
     - serious
     - Reads clear only at 20 to 2F, and writes only at 10 to 1F. A write to
       20 to 2F matches no decode. ID reads 4B530002.
     - ``+test=read_clear``, reads of 10 to 1F keep the value, a write to 20
       to 2F changes nothing, ID reads 4B530002
   * - E4
     - The first SPI access after ``rst_n`` or a soft reset is lost or
       repeated (as in R2 and S1). When that access is a read and clear, a
       count is lost or the counter is left uncleared.
     - serious
     - None beyond R2 and S1. The register file and the core end of the SPI
       handshake are reset by ``rst_n`` only, and the counters are kept
       through the soft resets.
     - ``+test=read_clear``, a read and clear as the first access after
       ``rst_n`` and after each soft reset
   * - E5
     - A read of 20 to 2F ends after its command byte, before its data bits
       are out. The counter is cleared and its value is lost.
     - minor
     - None in the chip, because the command is handed over at its last
       bit. The interface specification states that such a read has cleared
       the counter and that software must not cut it short.
     - ``+test=read_clear``, a read of 20 to 2F cut short after the command,
       then the counter found cleared
   * - E6
     - A read and clear while the counter's low half is FFFF. If a netlist
       patch clears the count but not the registered ``low_full`` flag, the
       next event also steps the upper half, and the counter reads 00010001.
     - serious
     - The RTL clear resets ``low_full`` with the count, as the clearing
       write does, and the netlist patch must do the same.
     - Sign-off equiv of the ECO layout against the synthesis of the
       patched RTL, which proves the next state of every ``count`` and
       ``low_full`` register, and sign-off rtl against the patched RTL.
       ``+test=read_clear`` reaches this state only if a random read lands
       while the low half is FFFF.
   * - E7
     - The SPI side loads the read data at the edge that samples the last
       turnaround bit and sends 0 if the core's acknowledge is not back. With
       ``core_clk`` below about two thirds of ``spi_sclk`` (four core cycles
       against six SPI periods) a read of 20 to 2F returns 0 and has cleared
       the counter. Release 1.0 returned 0 there too but lost no count.
     - minor
     - None. The specified clocks (106 MHz against at most 20 MHz) leave the
       acknowledge about six times the time it needs, and a system that
       slows ``core_clk`` below that must not use read and clear.
     - Not covered. The testbench runs the specified clocks.
   * - E8
     - A netlist patch that decodes the page from fewer than all of address
       bits 6 to 4 also clears a counter on reads of unused addresses that
       alias the page (30 to 3F or 60 to 6F, for example).
     - minor
     - The RTL compares all three page bits, and the netlist patch must do
       the same.
     - Sign-off equiv and rtl of the ECO layout, as for E6, since the
       patched RTL compares all three page bits.

Bus resets and CLOSE rate of Release 1.2
----------------------------------------

These rows are faults of Release 1.1 at the pins, both seen in a zero-delay
simulation of its RTL and both mended in Release 1.2
(``eco/release_1_2/rtl.patch``). Tests are runs of the Release 1.2 bench,
which fail on the Release 1.1 RTL (``runs/23_release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A CB or PB soft reset changes ``cb_clav`` and the packet bus outputs
       at a ``core_clk`` edge, at any phase of ``cb_clk`` and
       ``pb_clk_out``, through the reset network and the flip-flops' clear
       arcs, which no timing check covers.
     - serious
     - ``bus_reset_sync`` synchronizes the soft-reset level to the bus
       clock, makes the bus side idle at the next edge and asserts the
       domain's reset one edge later. ``rst_n`` still acts at once.
     - ``+test=bus_resets``: CONTROL 1, 2, 3, 5, 6 and 7 amid traffic with
       a packet on the bus, with ``cb_clav`` and the packet bus outputs
       compared at every ``core_clk`` edge with their values at the last
       edge of their own clock.
   * - F2
     - A CLOSE while cells arrive back to back lowers ``cb_clav`` for one
       or two edges, because the close holds the next cell for 4 to 6 core
       cycles and the 64-word cell FIFO has about one word of margin above
       the ``cb_clav`` reserve.
     - serious
     - The cell FIFO holds 128 words, a margin of about 65 words (plan,
       section Rate).
     - ``+test=close_rate``: 100 connections at the full rate with a CLOSE
       of an idle connection every 1 to 3 us; it fails on any ``cb_clk``
       edge with ``cb_clav`` low while a cell waits.
