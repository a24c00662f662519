Kwango-SAR bus plan
===================

A handful of long buses carry Kwango-SAR's data between the macro rows. The
parse stage broadcasts each payload word to six staging slices, the six
payload banks return their reads to the egress serializer, the context loop
reads and writes its two banks in the north channel beside the link and
mapping tables, and the two pad buses join the west and east pads to their
registers. This document gives, for each bus, where its registers are placed,
which layers it is routed on, how long it is, how much setup margin it keeps
at the slow corner and how much hold at the fast one. Every figure comes from
``scripts/bus_plan.tcl`` on the closing layout, that of commit ``ffa2264``
(sign-off run 3), with its final DEF and the sign-off run's extraction of the
same layout. That routed DEF is the same byte for byte in sign-off runs 4 to
7, run 8 and run 9, and Release 1.1's ECO touches none of these buses. The
pad legs' setup and the hold of the packet bus and ``pb_pa`` are also in the
timing reports of sign-off run 7, with the same figures.

Method
------

Each bus is split into legs, one for each stage from a register or macro to
the next. A leg is every net on a path from its start stations to its end
stations. The script finds them from the netlist by name patterns on the unit
instances, as the backward cone of the end pins cut by the forward cone of the
start pins. A cone passes through repeaters and logic but ends at flip-flops,
clock gates, macros, pads and tie cells. The wire length of a leg is summed by
layer over the routed segments of its nets in the DEF, without vias.

The slack is the worst slack of a path from the leg's start stations to its
end stations, with the functional constraints, propagated clocks and the
parasitics of the sign-off extraction for the corner. The script loads one
corner a session, because with both loaded the latency of the fed-back clock
``pb_clk_fb`` would mix them. That clock is defined on the bond pin of the
``pb_clk_out`` pad, and OpenROAD follows ``pb_clk`` out through the pad and
back in, so the layout's own clock file is not needed. Setup is taken at the
slow corner (standard cells and SRAMs at 1.08 V and 125 C, pads at 1.08 V and
3.0 V) and hold at the fast corner (1.32 V and -40 C, the SRAMs at -55 C,
pads at 1.32 V and 3.6 V). The pads always take the views at the core's own
supply. The tables come from two sessions:

.. code-block:: sh

   for corner in slow_1p08V_125C fast_1p32V_m40C; do
       CORNER=${corner%%_*} DEF=build/kwango/final.def \
       SPEF=build/signoff/kwango/parasitics/$corner.spef \
       SIGNOFF_TIMING=build/signoff/kwango/timing/func/$corner \
       FLOW_TIMING=build/reports/flow_timing_func_${corner%%_*}.log \
       OUT=build/bus_plan openroad -exit -no_init -threads 3 scripts/bus_plan.tcl
   done

The script writes ``legs_CORNER.tsv``, ``stations.tsv`` and the worst setup
and hold path of each leg (``paths_CORNER.rpt``) into ``OUT``.
``SIGNOFF_TIMING`` and ``FLOW_TIMING`` are optional. With them the script
also looks up each leg in the sign-off run's setup and hold reports and in
the flow's timing log (``make flow-timing``) and gives their slack beside its
own. The script stops with an error on a SPEF whose name does not carry the
corner, because the three extractions differ only in their capacitance unit.

Coordinates are die coordinates in um. A group of instances is given by its
centre and, where it is spread out, by its extent. The core's lower left corner
is at (380.16, 381.78), so a y measured from the core's south edge, as in the
plan, is the die y less 381.78. In the die the rows lie at these heights:
``u_bank0`` and ``u_bank1`` at y 382 to 718, the south channel to 898,
``u_bank2`` and ``u_bank3`` to 1,235, ``u_bank4`` and ``u_bank5`` from 1,255
to 1,591, the middle band to 2,266, ``u_map`` and ``u_link`` to 2,602 and the
context banks from 2,782 to 3,118. The even banks span x 563 to 1,348 and the
odd banks x 1,368 to 2,152.

Stations
--------

All instances below ``u_core`` are named without that prefix. A slice is
``u_payload.g_bank[b].g_quarter[*].part[15:0]`` with its four
``u_stage_gate`` clock gates beside it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - bus
     - station
     - placed at (um)
   * - word broadcast
     - word register ``u_parse.word_data[15:0]``
     - (1,035, 1,801), x 935 to 1,107, y 1,629 to 1,939
   * -
     - ``u_parse.word_index[4:0]`` and ``u_parse.word_valid``
     - (1,111, 1,799) and (1,172, 2,183)
   * -
     - slices of banks 0 and 1, south channel
     - (957, 753) and (1,746, 751)
   * -
     - slices of banks 2 and 3, south channel
     - (969, 876) and (1,750, 861), bank 2 reaching up to y 1,618
   * -
     - slices of banks 4 and 5, middle band
     - (970, 1,624) and (1,747, 1,626)
   * - read return
     - capture registers ``u_payload.g_bank[b].capture_word[63:0]``
     - banks 0 and 1 at y 737 and 738, banks 2 and 3 at y 877, banks 4 and 5
       at y 1,610 and 1,612, each at x 973 to 979 (even) or 1,749 to 1,750
       (odd)
   * -
     - return select ``u_payload.return_select[5:0]``
     - x 1,355 to 1,444, y 764 to 1,637
   * -
     - return station ``u_payload.prd_data[63:0]``, south channel
     - (1,464, 835), x 1,352 to 1,571
   * -
     - serializer ``u_egress.rest_data[47:0]`` and ``u_egress.out_word[15:0]``
     - (1,481, 807) and (1,610, 1,665)
   * - payload bank inputs
     - bank input registers ``u_payload.bank_addr[b][9:0]``,
       ``bank_men[b]``, ``bank_wen[b]``
     - ``bank_addr`` at each bank's pin edge, for example ``bank_addr[0]`` at
       (963, 766) and ``bank_addr[5]`` at (1,769, 1,621), ``bank_men`` and
       ``bank_wen`` spread over x 935 to 1,790, y 752 to 1,641
   * -
     - read strobes ``u_payload.bank_ren[5:0]``
     - x 1,331 to 1,498, y 782 to 1,641
   * -
     - read issue ``u_egress.read_block[9:0]``, ``read_bank[2:0]``,
       ``bytes_left``, ``frame_valid``, ``credit_ok``, ``slot_wait`` and
       the rest of the egress state
     - ``read_block`` at (1,370, 2,406), ``read_bank`` at (1,402, 1,655),
       ``bytes_left`` at (1,438, 1,688), the rest at x 1,400 to 1,697,
       y 1,659 to 1,739
   * -
     - write address ``u_buffer.free_head[9:0]`` and the cell checks
       ``u_reassembly.cell_state``, ``cell_oversize``, ``cell_perr``,
       ``cell_enable``
     - ``free_head`` at (1,294, 2,422), checks at y 2,272 (``cell_perr``)
       to 2,646 (``cell_enable``)
   * - context loop
     - capture registers ``u_reassembly.capture0[63:0]``, ``capture1[63:0]``
     - (970, 2,763) and (1,750, 2,762)
   * -
     - forwarding and checks ``u_reassembly.cell_*``, ``residue[31:0]``,
       ``rfree_*``
     - x 1,233 to 1,468, y 2,468 to 2,748, ``residue`` at (1,312, 2,706)
   * -
     - pending register ``u_reassembly.pending_context[63:0]``,
       ``pending_conn[10:0]``
     - (1,372, 2,659) and (1,140, 2,693)
   * - link table
     - input registers ``u_buffer.link_address[9:0]``, ``link_wdata[15:0]``,
       ``link_enable``, ``link_write``, ``link_read``
     - x 1,099 to 1,299, y 2,604 to 2,646, with ``u_link`` at x 1,000 to
       1,237
   * -
     - capture ``u_buffer.link_data[9:0]``
     - (1,105, 2,604), x 1,027 to 1,264, y 2,415 to 2,635
   * -
     - users ``u_egress.next_block``, ``u_buffer.follow_block``,
       ``u_regs.table_data_lo``
     - (1,336, 2,405), (1,272, 2,410) and (1,375, 2,624)
   * -
     - walk and free requests ``u_egress.read_block``, ``free_head``,
       ``walk_req``, ``free_valid``, ``free_returned``
     - ``read_block`` and ``free_head`` at (1,370, 2,406) and
       (1,384, 2,446), the three requests at x 1,395 to 1,452, y 1,716 to
       1,739
   * - mapping table
     - capture ``u_regs.map_capture`` (26 flops)
     - (797, 2,630), with ``u_map`` at x 563 to 980
   * -
     - entry registers ``u_reassembly.cell_dlci[9:0]``, ``cell_enable``,
       ``cell_de_mode``
     - (937, 2,647), (953, 2,644) and (903, 2,654)
   * -
     - table access ``u_regs.table_index``, ``table_data_lo``,
       ``table_write``, ``map_init_address``
     - x 960 to 1,472, y 2,589 to 2,669
   * - pad buses
     - cell bus pads ``u_pad_cb_data_0`` to ``_15``, ``u_pad_cb_soc``,
       ``u_pad_cb_enb_n``, ``u_pad_cb_prty``
     - x 230, y 616 to 2,952
   * -
     - cell bus input registers ``u_ingress.data_q[15:0]``, ``soc_q``,
       ``valid_q``, ``prty_q``
     - ``data_q`` at (767, 1,919), x 636 to 963, y 1,693 to 2,079, the
       other three at about (676, 2,096)
   * -
     - ``u_ingress.cb_clav`` and ``u_pad_cb_clav``
     - (403, 387) and (230, 374)
   * -
     - packet bus registers ``u_pkt_egress.pb_data[15:0]``, ``pb_enb_n``,
       ``pb_sop``, ``pb_eop``, ``pb_mod``, and their pads
     - registers at x 2,304 to 2,335, y 454 to 2,858, pads at x 2,486,
       y 412 to 2,986
   * -
     - ``u_pad_pb_pa`` and ``u_pkt_egress.pa_fed_back``
     - (2,486, 366) and (2,290, 1,125)

The macros at the ends of the legs are ``u_payload.u_bank0.u_macro`` to
``u_bank5.u_macro``, ``u_reassembly.u_ctx0.u_macro`` and ``u_ctx1.u_macro``,
``u_buffer.u_link.u_macro`` and ``u_regs.u_map.u_macro``. No pipeline register
lies between the stations of any leg.

Routes and margins
------------------

Wire is given in mm per layer, with Metal2 to Metal5 written M2 to M5 and
TopMetal1 written TM1. Layers with less than 0.05 mm are left out. The net
lengths are the mean and the longest of the leg's nets, repeated segments
counted as nets of their own.

.. list-table::
   :header-rows: 1
   :widths: 13 27 6 25 11 9 9

   * - bus
     - leg
     - nets
     - wire (mm)
     - net length, mean / longest (um)
     - setup, slow (ns)
     - hold, fast (ns)
   * - word broadcast
     - word register to the six slices
     - 121
     - M2 2.8, M3 21.2, M4 18.1, M5 25.0, TM1 15.6
     - 682 / 1,559
     - +4.54
     - +0.21
   * -
     - index and valid to the slice clock gates
     - 78
     - M2 1.4, M3 2.9, M4 5.5, M5 8.0, TM1 10.7
     - 365 / 1,376
     - +4.78
     - +0.45
   * - read return
     - bank outputs to capture registers
     - 384
     - M2 7.3, M3 5.7, M4 0.6, M5 0.3
     - 36 / 193
     - +2.11
     - +2.07
   * -
     - capture registers to return station
     - 771
     - M2 22.4, M3 68.4, M4 33.7, M5 98.2, TM1 18.7
     - 313 / 1,687
     - +4.27
     - +0.26
   * -
     - bank 0 capture to return station
     - 192
     - M2 2.3, M3 14.2, M4 7.1, M5 17.6
     - 214 / 820
     - +6.66
     - +0.32
   * -
     - bank 1 capture to return station
     - 192
     - M2 2.4, M3 9.9, M4 6.9, M5 12.1
     - 163 / 1,239
     - +6.85
     - +0.28
   * -
     - bank 2 capture to return station
     - 192
     - M2 2.2, M3 13.2, M4 1.6, M5 18.4
     - 184 / 823
     - +6.74
     - +0.26
   * -
     - bank 3 capture to return station
     - 192
     - M2 2.2, M3 8.5, M4 2.3, M5 13.0
     - 135 / 1,033
     - +6.89
     - +0.26
   * -
     - bank 4 capture to return station
     - 257
     - M2 16.5, M3 16.3, M4 21.3, M5 25.2, TM1 18.0
     - 379 / 1,687
     - +5.29
     - +0.46
   * -
     - bank 5 capture to return station
     - 256
     - M2 16.5, M3 12.6, M4 20.8, M5 18.9, TM1 17.9
     - 339 / 1,687
     - +5.70
     - +0.46
   * -
     - return station to serializer
     - 200
     - M2 1.7, M3 3.9, M4 2.4, M5 2.3, TM1 10.6
     - 104 / 1,370
     - +6.46
     - +0.21
   * - payload bank inputs
     - staging slices to ``A_DIN``
     - 439
     - M2 9.1, M3 10.7, M4 6.6, M5 4.1, TM1 1.5
     - 73 / 888
     - +7.79
     - +0.08
   * -
     - bank input registers to the macros
     - 93
     - M2 1.8, M3 2.5, M4 2.1, M5 1.5, TM1 0.7
     - 92 / 738
     - +6.29
     - +0.18
   * -
     - egress reader to bank input registers (read)
     - 245
     - M2 6.0, M3 6.6, M4 12.0, M5 8.1, TM1 15.1
     - 195 / 2,940
     - +3.08
     - +0.29
   * -
     - allocator and checks to bank input registers (write)
     - 236
     - M2 6.2, M3 6.9, M4 15.5, M5 9.4, TM1 15.9
     - 228 / 2,940
     - +3.24
     - +0.71
   * - context loop
     - context banks to capture registers
     - 128
     - M2 2.5, M3 1.3, M4 0.1
     - 31 / 156
     - +1.67
     - +2.28
   * -
     - capture to forwarding mux, CRC and checks
     - 799
     - M2 6.2, M3 28.7, M4 13.1, M5 34.9, TM1 0.1
     - 104 / 982
     - +2.45
     - +0.40
   * -
     - word register to context bank inputs
     - 464
     - M2 4.7, M3 26.4, M4 15.1, M5 41.9, TM1 6.8
     - 205 / 1,353
     - +3.62
     - +0.43
   * -
     - pending register to context bank inputs
     - 453
     - M2 5.4, M3 28.1, M4 10.5, M5 40.0, TM1 0.4
     - 186 / 1,040
     - +4.91
     - +0.09
   * - link table
     - input registers to ``u_link``
     - 42
     - M2 0.9, M3 1.6, M4 0.4, M5 1.2
     - 97 / 354
     - +7.06
     - +0.09
   * -
     - ``u_link`` to capture register
     - 12
     - M2 0.2, M3 0.1, M4 0.2, M5 0.2
     - 61 / 434
     - +1.87
     - +2.15
   * -
     - capture to egress reader, allocator and registers
     - 70
     - M2 0.4, M3 1.7, M4 2.3, M5 1.7
     - 88 / 591
     - +6.98
     - +0.26
   * -
     - egress reader to link input registers
     - 153
     - M2 2.2, M3 3.1, M4 5.9, M5 2.3
     - 89 / 939
     - +4.16
     - +0.39
   * - mapping table
     - word register to ``u_map``
     - 89
     - M2 1.2, M3 3.6, M4 8.0, M5 5.2, TM1 5.5
     - 263 / 1,353
     - +4.98
     - +0.40
   * -
     - ``u_map`` to capture register
     - 26
     - M2 0.7, M3 0.3, M4 0.1
     - 41 / 72
     - +1.55
     - +2.37
   * -
     - capture to reassembly
     - 65
     - M2 0.4, M3 2.3, M4 0.1, M5 1.5
     - 68 / 257
     - +7.26
     - +0.23
   * -
     - register file to ``u_map``
     - 179
     - M2 2.2, M3 10.7, M4 3.4, M5 14.1
     - 170 / 1,085
     - +5.82
     - +0.12
   * - pad buses
     - cell bus pads to input registers
     - 164
     - M2 0.8, M3 1.2, M4 10.5, M5 10.6, TM1 3.2
     - 160 / 1,868
     - +0.08
     - +1.99
   * -
     - ``cb_clav`` register to pad
     - 3
     - M5 0.1
     - 29 / 84
     - -0.26
     - +1.58
   * -
     - packet bus registers to pads
     - 136
     - M2 1.7, M3 1.8, M4 3.6
     - 52 / 1,388
     - +1.44
     - +0.32
   * -
     - ``pb_pa`` pad to capture register
     - 9
     - M3 0.1, M4 0.7
     - 102 / 529
     - +0.28
     - +1.02

One pad path misses setup at the slow corner. ``cb_clav`` misses by 0.26 ns,
which sign-off lists as an open item, and the cell bus inputs meet it with
0.08 ns. Every core leg keeps at least 1.55 ns of setup and 0.08 ns of hold.
Below, setup is always at the slow corner and hold at the fast one.

Word broadcast. The word register is placed in the middle band above bank 4,
east of its centre, and spans y 1,629 to 1,939. Its bits pass 120 repeaters
and cross rows 3 and 2 on TopMetal1 to the south channel. Of the 15.6 mm on
TopMetal1, 13.7 mm lie over the macros, in vertical runs from x 688 to 2,022
rather than at one crossing. The worst path, ``word_data[9]`` to a slice of
bank 1, keeps 4.54 ns. ``word_valid`` sits 384 um north of the index, and the
load enables of the slice clock gates keep 4.78 ns.

Read return. Every capture register is placed about 20 um from its bank's
edge, and the reads keep 2.11 ns. The return station is placed in the south
channel between the four lower banks. Banks 0 to 3 reach it along the channel
on Metal3 and Metal5 with 6.66 to 6.89 ns. Banks 4 and 5 cross rows 3 and 2 on
TopMetal1 (15.7 mm of it over the macros for each, at x 610 to 2,097), which
makes them the longest, and they keep 5.29 and 5.70 ns. The worst path into
the station starts at the return select, whose six registers are spread from
the south channel to the middle band (``return_select[5]`` to
``prd_data[62]``, 4.27 ns). From the station the 48 low bits go to
``rest_data`` beside it, and the 16 high bits cross the rows once more to
``out_word`` in the middle band, with 6.46 ns.

Payload bank inputs. The slices drive ``A_DIN`` through 62 repeaters and no
delay cells and keep 7.79 ns of setup. This leg has the least hold of any leg,
0.08 ns at the fast corner (``part[8]`` of bank 2's fourth quarter into
``A_DIN[8]``). The address registers sit at their banks' pin edges, while the
enables and read strobes are spread between the south channel and the middle
band. They keep 6.29 ns. The egress reader issues its reads partly from the
free part of the north inner row (``read_block``) and partly from the middle
band, and the write address comes from the allocator's ``free_head`` beside
``read_block``, so both cross rows 3 and 2 on TopMetal1 (15.1 and 15.9 mm) to
the bank input registers. The two legs share one net of 2,940 um, the longest
of any bus. The read address keeps 3.08 ns (``bytes_left[11]`` to
``bank_addr[3][1]``) and the write address 3.24 ns (``cell_enable`` to
``bank_addr[3][7]``).

Context loop. The context reads are captured about 20 um below the banks'
south edge and keep 1.67 ns. The forwarding mux, the CRC step and the checks
sit in the north channel and in the free part of the north inner row, between
the two capture registers, and are wired mostly on Metal3 and Metal5. The
longest of these nets (``capture1[63]``) is 982 um. The worst path,
``capture1[1]`` to ``residue[12]``, keeps 2.45 ns, the least of any leg
between flip-flops. The address and data climb from the word register in the
middle band to the context banks with 3.62 ns. The write-back from the pending
register keeps 4.91 ns of setup and 0.09 ns of hold.

Link table. The table's input registers and its capture sit around the north
edge of ``u_link``, and the users of the capture east of it. The read keeps
1.87 ns. The free and walk requests of the egress reader come from the middle
band, about 900 um south, over nets of up to 939 um (``walk_req``), and reach
the input registers with 4.16 ns. The input registers hold the table with 0.09
ns at the fast corner.

Mapping table. The read from ``u_map`` keeps 1.55 ns (``A_DOUT[12]`` to
``map_capture[12]``), the least setup of any core leg, with 41 um of wire on
average, so its margin is set by the macro's clock-to-output and not by the
route. The address from the word register climbs to ``u_map`` with 5.5 mm on
TopMetal1 and keeps 4.98 ns. The captured entry reaches ``cell_dlci`` with
7.26 ns, and the register file's writes keep 5.82 ns of setup and 0.12 ns of
hold.

Pad paths
---------

The cell bus input registers are not beside their pads. They are placed in the
middle band, 0.4 to 0.7 mm east of the pad column, and the pad nets are routed
mostly on Metal4 and Metal5. The leg carries 125 delay cells. The worst path,
``cb_data[2]`` to ``data_q[2]``, passes eight of them (5.14 ns at the slow
corner) and keeps 0.08 ns. These cells are there for the hold of the shift
mode. Each chain's scan input now leaves the pad net through a buffer of its
own (``scan_in_buffer_2`` for ``cb_data[2]``), but the delay cells stand on
the pad net ahead of that branch, so the functional path to ``data_q`` passes
them as well. At the fast corner the inputs hold with 1.99 ns.

The ``cb_clav`` register is placed beside its pad, 89 um of wire away, and is
clocked from the ``cb_clk`` pad ahead of the cell bus tree. Its path is the
clock pad (0.15 ns), the clock-to-output (0.36 ns), two inverters (0.15 ns)
and the output pad into 10 pF (4.31 ns), 4.98 ns against 4.72 ns. It misses by
0.26 ns and is listed with this path among the open items of sign-off. The pad
alone takes 4.31 ns of the 4.72, so placement cannot close it.

The packet bus registers sit about 165 um west of their pads. Their worst path
(``pb_data[2]``) carries three delay cells and keeps 1.44 ns, and the bus
holds with 0.32 ns at the fast corner (``pb_enb_n``). ``pb_pa`` reaches
``pa_fed_back``, 760 um north and 195 um west of its pad, through five delay
cells and keeps 0.28 ns of setup and 1.02 ns of hold. Its capture clock is
``pb_clk`` after the ``pb_clk_out`` pad and back through that pad's input
side.

The sign-off run and the flow's timer (``make flow-timing``, with the flow's
own extraction and the layout clock file) give these slacks for the same legs:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - leg
     - setup, slow, here
     - sign-off
     - flow
     - hold, fast, here
     - sign-off
     - flow
   * - cell bus pads to input registers
     - +0.08
     - +0.08
     - +0.05
     - +1.99
     - not listed
     - not listed
   * - ``cb_clav`` register to pad
     - -0.26
     - -0.26
     - -0.44
     - +1.58
     - not listed
     - not listed
   * - packet bus registers to pads
     - +1.44
     - +1.44
     - +1.46
     - +0.32
     - +0.32
     - +0.30
   * - ``pb_pa`` pad to capture register
     - +0.28
     - +0.28
     - +0.64
     - +1.02
     - +1.02
     - +0.96

Sign-off reads the same layout, extraction and constraints, and it now links
the pads to the views at each corner's own core supply, as the script does.
The two agree on every pad leg, the ``cb_clav`` miss included. The flow comes
within 0.03 ns of them on the cell bus inputs and the packet bus. It reads
``cb_clav`` 0.18 ns worse, because its extraction puts 1.62 pF on the net
between the pad and its bond pad, where sign-off sees the 10 pF board load
alone (see the run record "Closure: timing in both modes", section Runs). It
reads ``pb_pa`` 0.36 ns better at setup and 0.06 ns worse at hold, because it
times ``pb_pa`` to a clock that starts at the pad's core-side pin (same
record, section Flow timing against sign-off).

Of the core legs, sign-off's reports list only the mapping table's read (1.55
ns, as here) and the slices' hold into ``A_DIN`` (0.08 ns at the fast corner,
as here). The flow's log lists the first (1.54 ns) but not the second, because
its worst hold paths of ``core_clk`` at the fast corner all end at scan
inputs. Both give only the worst few paths of each clock group, the flow's log
without their start points, so they are not enough to compare the other legs
bus by bus.

Not measured
------------

- The lengths are of whole nets. Where a net also feeds a scan-chain input or
  another unit, that branch is counted with it. The nets at the word
  register's outputs, for example, also carry the word to the context banks
  and the mapping table. The routed distance from a
  driver to one of its loads was not measured.
- The slack is that of the worst path from station to station. Paths that
  only share a net with a bus are not included.
- The script's tables also hold setup at the fast corner, hold at the slow
  one and the typical corner, which are not given here. The shift mode and
  crosstalk were not analysed, and the parasitics come from one extractor.
- The nets between the ports and the pads, in the pad ring, are not counted.
- The cell FIFO to parse bus, the word stream north to the CRC delay line and
  the descriptor push and pop of the completion queue are not covered.
