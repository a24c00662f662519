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
``scripts/bus_plan.tcl`` on the routed layout of commit ``695f2ef`` (its final
DEF, with the sign-off run's extraction of the same layout).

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
     - (1,030, 1,752), x 950 to 1,104, y 877 to 1,901
   * -
     - ``u_parse.word_index[4:0]`` and ``u_parse.word_valid``
     - (1,100, 1,801) and (1,163, 2,187)
   * -
     - slices of banks 0 and 1, south channel
     - (962, 752) and (1,748, 752)
   * -
     - slices of banks 2 and 3, south channel
     - (976, 876) and (1,750, 862), bank 2 reaching up to y 1,622
   * -
     - slices of banks 4 and 5, middle band
     - (972, 1,624) and (1,749, 1,625)
   * - read return
     - capture registers ``u_payload.g_bank[b].capture_word[63:0]``
     - banks 0 and 1 at y 737 and 738, banks 2 and 3 at y 877, banks 4 and 5
       at y 1,610 and 1,612, each at x 978 to 985 (even) or 1,741 to 1,749
       (odd)
   * -
     - return select ``u_payload.return_select[5:0]``
     - x 1,337 to 1,442, y 756 to 1,641
   * -
     - return station ``u_payload.prd_data[63:0]``, south channel
     - (1,459, 834), x 1,343 to 1,572
   * -
     - serializer ``u_egress.rest_data[47:0]`` and ``u_egress.out_word[15:0]``
     - (1,479, 807) and (1,614, 1,666)
   * - payload bank inputs
     - bank input registers ``u_payload.bank_addr[b][9:0]``,
       ``bank_men[b]``, ``bank_wen[b]``
     - ``bank_addr`` at each bank's pin edge, for example ``bank_addr[0]`` at
       (965, 761) and ``bank_addr[5]`` at (1,759, 1,622), ``bank_men`` and
       ``bank_wen`` spread over x 933 to 1,774, y 737 to 1,648
   * -
     - read strobes ``u_payload.bank_ren[5:0]``
     - x 1,326 to 1,523, y 782 to 1,644
   * -
     - read issue ``u_egress.read_block[9:0]``, ``read_bank[2:0]``,
       ``bytes_left``, ``frame_valid``, ``credit_ok``, ``slot_wait`` and
       the rest of the egress state
     - ``read_block`` at (1,362, 2,407), ``read_bank`` at (1,410, 1,649),
       ``bytes_left`` at (1,446, 1,680), the rest at x 1,384 to 1,699,
       y 1,652 to 1,720
   * -
     - write address ``u_buffer.free_head[9:0]`` and the cell checks
       ``u_reassembly.cell_state``, ``cell_oversize``, ``cell_perr``
     - ``free_head`` at (1,290, 2,424), checks at y 2,270 (``cell_perr``)
       to 2,627
   * - context loop
     - capture registers ``u_reassembly.capture0[63:0]``, ``capture1[63:0]``
     - (979, 2,762) and (1,744, 2,762)
   * -
     - forwarding and checks ``u_reassembly.cell_*``, ``residue[31:0]``,
       ``rfree_*``
     - x 1,231 to 1,449, y 2,465 to 2,748, ``residue`` at (1,307, 2,708)
   * -
     - pending register ``u_reassembly.pending_context[63:0]``,
       ``pending_conn[10:0]``
     - (1,370, 2,661) and (1,132, 2,692)
   * - link table
     - input registers ``u_buffer.link_address[9:0]``, ``link_wdata[15:0]``,
       ``link_enable``, ``link_write``, ``link_read``
     - x 1,103 to 1,299, y 2,578 to 2,650, with ``u_link`` at x 1,000 to
       1,237
   * -
     - capture ``u_buffer.link_data[9:0]``
     - (1,107, 2,603), x 1,034 to 1,264, y 2,408 to 2,631
   * -
     - users ``u_egress.next_block``, ``u_buffer.follow_block``,
       ``u_regs.table_data_lo``
     - (1,330, 2,400), (1,275, 2,410) and (1,374, 2,629)
   * -
     - walk and free requests ``u_egress.read_block``, ``free_head``,
       ``walk_req``, ``free_valid``, ``free_returned``
     - ``read_block`` and ``free_head`` at (1,362, 2,407) and
       (1,378, 2,441), the three requests at x 1,384 to 1,448, y 1,701 to
       1,727
   * - mapping table
     - capture ``u_regs.map_capture`` (26 flops)
     - (808, 2,631), with ``u_map`` at x 563 to 980
   * -
     - entry registers ``u_reassembly.cell_dlci[9:0]``, ``cell_enable``,
       ``cell_de_mode``
     - (942, 2,647), (953, 2,640) and (919, 2,652)
   * -
     - table access ``u_regs.table_index``, ``table_data_lo``,
       ``table_write``, ``map_init_address``
     - x 967 to 1,478, y 2,582 to 2,657
   * - pad buses
     - cell bus pads ``u_pad_cb_data_0`` to ``_15``, ``u_pad_cb_soc``,
       ``u_pad_cb_enb_n``, ``u_pad_cb_prty``
     - x 230, y 616 to 2,952
   * -
     - cell bus input registers ``u_ingress.data_q[15:0]``, ``soc_q``,
       ``valid_q``, ``prty_q``
     - ``data_q`` at (781, 1,939), x 642 to 1,006, y 1,690 to 2,075, the
       other three at about (670, 2,090)
   * -
     - ``u_ingress.cb_clav`` and ``u_pad_cb_clav``
     - (389, 391) and (230, 374)
   * -
     - packet bus registers ``u_pkt_egress.pb_data[15:0]``, ``pb_enb_n``,
       ``pb_sop``, ``pb_eop``, ``pb_mod``, and their pads
     - registers at x 2,305 to 2,335, y 457 to 2,937, pads at x 2,486,
       y 412 to 2,986
   * -
     - ``u_pad_pb_pa`` and ``u_pkt_egress.pa_fed_back``
     - (2,486, 366) and (2,295, 849)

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
     - 118
     - M2 2.5, M3 21.2, M4 19.0, M5 25.3, TM1 15.7
     - 709 / 1,459
     - +3.91
     - +0.19
   * -
     - index and valid to the slice clock gates
     - 73
     - M2 1.2, M3 3.8, M4 4.8, M5 6.0, TM1 11.1
     - 369 / 1,361
     - +4.93
     - +0.38
   * - read return
     - bank outputs to capture registers
     - 386
     - M2 7.1, M3 6.6, M4 0.8, M5 1.0
     - 40 / 232
     - +1.90
     - +2.12
   * -
     - capture registers to return station
     - 781
     - M2 21.2, M3 66.9, M4 32.7, M5 98.4, TM1 21.6
     - 308 / 1,609
     - +4.95
     - +0.20
   * -
     - bank 0 capture to return station
     - 192
     - M2 2.6, M3 13.3, M4 6.8, M5 18.2
     - 213 / 907
     - +6.56
     - +0.25
   * -
     - bank 1 capture to return station
     - 192
     - M2 2.5, M3 9.3, M4 7.3, M5 12.9
     - 166 / 1,609
     - +6.93
     - +0.24
   * -
     - bank 2 capture to return station
     - 192
     - M2 2.2, M3 12.7, M4 1.7, M5 18.4
     - 182 / 828
     - +6.74
     - +0.24
   * -
     - bank 3 capture to return station
     - 192
     - M2 2.2, M3 8.7, M4 1.6, M5 12.5, TM1 0.7
     - 134 / 836
     - +6.86
     - +0.21
   * -
     - bank 4 capture to return station
     - 256
     - M2 15.2, M3 16.1, M4 18.9, M5 24.7, TM1 20.2
     - 372 / 1,496
     - +5.57
     - +0.41
   * -
     - bank 5 capture to return station
     - 256
     - M2 15.2, M3 11.8, M4 20.0, M5 19.3, TM1 20.7
     - 340 / 1,593
     - +5.73
     - +0.41
   * -
     - return station to serializer
     - 200
     - M2 1.7, M3 3.9, M4 3.7, M5 4.7, TM1 9.2
     - 116 / 1,463
     - +6.07
     - +0.19
   * - payload bank inputs
     - staging slices to ``A_DIN``
     - 789
     - M2 11.5, M3 12.2, M4 4.5, M5 4.6
     - 42 / 1,152
     - +7.66
     - +0.05
   * -
     - bank input registers to the macros
     - 94
     - M2 2.1, M3 3.0, M4 1.6, M5 1.2, TM1 0.7
     - 91 / 958
     - +6.02
     - +0.11
   * -
     - egress reader to bank input registers (read)
     - 248
     - M2 4.8, M3 5.2, M4 13.8, M5 11.2, TM1 14.5
     - 199 / 3,031
     - +2.97
     - +0.30
   * -
     - allocator and checks to bank input registers (write)
     - 239
     - M2 5.2, M3 5.6, M4 16.4, M5 12.2, TM1 15.5
     - 230 / 3,031
     - +3.26
     - +0.64
   * - context loop
     - context banks to capture registers
     - 130
     - M2 2.4, M3 1.7, M4 0.2, M5 0.8
     - 39 / 307
     - +1.43
     - +2.32
   * -
     - capture to forwarding mux, CRC and checks
     - 800
     - M2 7.2, M3 26.4, M4 14.1, M5 36.8, TM1 0.1
     - 106 / 1,401
     - +1.84
     - +0.41
   * -
     - word register to context bank inputs
     - 477
     - M2 5.1, M3 28.2, M4 15.4, M5 40.4, TM1 5.8
     - 199 / 1,308
     - +3.03
     - +0.41
   * -
     - pending register to context bank inputs
     - 469
     - M2 5.9, M3 29.3, M4 10.5, M5 38.8, TM1 0.3
     - 181 / 947
     - +4.82
     - +0.10
   * - link table
     - input registers to ``u_link``
     - 64
     - M2 1.0, M3 2.0, M4 0.3, M5 0.8
     - 65 / 288
     - +7.15
     - +0.09
   * -
     - ``u_link`` to capture register
     - 11
     - M2 0.3, M3 0.2, M4 0.2, M5 0.1
     - 69 / 401
     - +1.48
     - +2.22
   * -
     - capture to egress reader, allocator and registers
     - 70
     - M2 0.6, M3 1.8, M4 1.8, M5 1.8, TM1 1.0
     - 100 / 1,315
     - +6.87
     - +0.32
   * -
     - egress reader to link input registers
     - 151
     - M2 1.8, M3 2.9, M4 6.4, M5 2.4
     - 90 / 955
     - +4.13
     - +0.33
   * - mapping table
     - word register to ``u_map``
     - 100
     - M2 1.1, M3 3.7, M4 7.0, M5 4.8, TM1 4.9
     - 215 / 1,133
     - +4.80
     - +0.31
   * -
     - ``u_map`` to capture register
     - 28
     - M2 0.7, M3 0.6, M4 0.2, M5 0.1
     - 53 / 151
     - +1.31
     - +2.40
   * -
     - capture to reassembly
     - 65
     - M2 0.4, M3 2.1, M4 0.2, M5 1.2
     - 62 / 259
     - +7.33
     - +0.25
   * -
     - register file to ``u_map``
     - 194
     - M2 2.2, M3 10.1, M4 3.3, M5 14.7
     - 156 / 930
     - +5.93
     - +0.08
   * - pad buses
     - cell bus pads to input registers
     - 184
     - M2 0.8, M3 1.3, M4 9.3, M5 10.8, TM1 2.0
     - 131 / 2,094
     - -0.07
     - +1.87
   * -
     - ``cb_clav`` register to pad
     - 3
     - M5 0.1
     - 29 / 78
     - -0.32
     - +1.60
   * -
     - packet bus registers to pads
     - 141
     - M2 1.0, M3 1.8, M4 2.7
     - 39 / 1,480
     - +1.46
     - +0.30
   * -
     - ``pb_pa`` pad to capture register
     - 9
     - M3 0.1, M4 0.5
     - 72 / 262
     - +0.74
     - +0.81

Two pad paths miss setup at the slow corner, ``cb_clav`` by 0.32 ns and the
cell bus inputs by 0.07 ns. Every core leg keeps at least 1.31 ns of setup and
0.05 ns of hold. Below, setup is always at the slow corner and hold at the
fast one.

Word broadcast. The word register is placed in the middle band above bank 4,
east of its centre, with its extent reaching down to the south channel (y
877). Its bits pass 117 repeaters and cross rows 3 and 2 on TopMetal1 to the
south channel. Of the 15.7 mm on TopMetal1, 14.1 mm lie over the macros, in
vertical runs from x 749 to 1,997 rather than at one crossing. The worst path,
``word_data[13]`` to a slice of bank 3, keeps 3.91 ns. ``word_valid`` sits 386
um north of the index, and the load enables of the slice clock gates keep 4.93
ns.

Read return. Every capture register is placed about 20 um from its bank's
edge, and the reads keep 1.90 ns. The return station is placed in the south
channel between the four lower banks. Banks 0 to 3 reach it along the channel
on Metal3 and Metal5 with 6.56 to 6.93 ns. Banks 4 and 5 cross rows 3 and 2 on
TopMetal1 (17.4 and 18.1 mm of it over the macros, at x 1,221 to 2,076), which
makes them the longest, and they keep 5.57 and 5.73 ns. The worst path into
the station starts at the return select, whose six registers are spread from
the south channel to the middle band (``return_select[4]`` to
``prd_data[54]``, 4.95 ns). From the station the 48 low bits go to
``rest_data`` beside it, and the 16 high bits cross the rows once more to
``out_word`` in the middle band, with 6.07 ns.

Payload bank inputs. The slices drive ``A_DIN`` through 393 repeaters and 19
delay cells and keep 7.66 ns of setup. This leg has the least hold of any leg,
0.05 ns at the fast corner (``part[1]`` of bank 2's fourth quarter into
``A_DIN[1]``). The address registers sit at their banks' pin edges, while the
enables and read strobes are spread between the south channel and the middle
band. They keep 6.02 ns. The egress reader issues its reads partly from the
free part of the north inner row (``read_block``) and partly from the middle
band, and the write address comes from the allocator's ``free_head`` beside
``read_block``, so both cross rows 3 and 2 on TopMetal1 (14.5 and 15.5 mm) to
the bank input registers. The two legs share one net of 3,031 um, the longest
of any bus. The read address keeps 2.97 ns (``bytes_left[11]`` to
``bank_addr[3][0]``) and the write address 3.26 ns (``cell_enable`` to
``bank_addr[1][8]``).

Context loop. The context reads are captured about 20 um below the banks'
south edge and keep 1.43 ns. The forwarding mux, the CRC step and the checks
sit in the north channel and in the free part of the north inner row, between
the two capture registers, and are wired mostly on Metal3 and Metal5. The
longest of these nets (``capture1[60]``) is 1,401 um. The worst path,
``capture0[1]`` to ``residue[12]``, keeps 1.84 ns, the least of any leg
between flip-flops. The address and data climb from the word register in the
middle band to the context banks with 3.03 ns. The write-back from the pending
register keeps 4.82 ns of setup and 0.10 ns of hold.

Link table. The table's input registers and its capture sit around the north
edge of ``u_link``, and the users of the capture east of it. The read keeps
1.48 ns. The free and walk requests of the egress reader come from the middle
band, about 900 um south, over nets of up to 955 um (``walk_req``), and reach
the input registers with 4.13 ns. The input registers hold the table with 0.09
ns at the fast corner.

Mapping table. The read from ``u_map`` keeps 1.31 ns (``A_DOUT[11]`` to
``map_capture[11]``), the least setup of any core leg, with 53 um of wire on
average, so its margin is set by the macro's clock-to-output and not by the
route. The address from the word register climbs to ``u_map`` with 4.9 mm on
TopMetal1 and keeps 4.80 ns. The captured entry reaches ``cell_dlci`` with
7.33 ns, and the register file's writes keep 5.93 ns of setup and 0.08 ns of
hold.

Pad paths
---------

The cell bus input registers are not beside their pads. They are placed in the
middle band, 0.4 to 0.8 mm east of the pad column, and the pad nets are routed
mostly on Metal4 and Metal5. The leg carries 135 delay cells. The worst path,
``cb_data[3]`` to ``data_q[3]``, passes nine of them (5.76 ns at the slow
corner) and misses setup by 0.07 ns. These cells stand on the pad net ahead of
its branch to a scan chain's input, for the hold of the shift mode, and the
functional path to ``data_q`` passes them as well. At the fast corner the
inputs hold with 1.87 ns.

The ``cb_clav`` register is placed beside its pad, 88 um of wire away, and is
clocked from the ``cb_clk`` pad ahead of the cell bus tree. Its path is the
clock pad (0.18 ns), the clock-to-output (0.41 ns), two inverters (0.14 ns)
and the output pad into 10 pF (4.31 ns), 5.04 ns against 4.72 ns. It misses by
0.32 ns. The pad alone takes 4.31 ns of the 4.72, so placement cannot close
it.

The packet bus registers sit about 160 um west of their pads. Their worst path
(``pb_data[6]``) carries three delay cells and keeps 1.46 ns, and the bus
holds with 0.30 ns at the fast corner (``pb_data[15]``). ``pb_pa`` reaches
``pa_fed_back``, 480 um north and 190 um west of its pad, through four delay
cells and keeps 0.74 ns of setup and 0.81 ns of hold. Its capture clock is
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
     - -0.07
     - +0.18
     - -0.10
     - +1.87
     - not listed
     - not listed
   * - ``cb_clav`` register to pad
     - -0.32
     - +0.16
     - -0.49
     - +1.60
     - not listed
     - not listed
   * - packet bus registers to pads
     - +1.46
     - +1.47
     - +1.47
     - +0.30
     - +0.23
     - +0.28
   * - ``pb_pa`` pad to capture register
     - +0.74
     - +1.04
     - +1.16
     - +0.81
     - +0.81
     - +0.77

Sign-off reads the same layout, extraction and constraints, and still passes
both paths that miss here. Its timing of 695f2ef links the pads to the
platform's ``sg13g2_io`` views for a core supply of 1.35 V at the slow corner
and 1.65 V at the fast one. The ``sg13g2_io`` macro entry of the sign-off
configuration adds them after the corner's own pad views, and the timer keeps
the views read last. Those pads are faster, so sign-off reads ``cb_clav``, the
cell bus inputs and ``pb_pa`` 0.25 to 0.48 ns better at the slow corner. The
packet bus outputs are launched and captured through output pads alike, so the
views cancel there at the slow corner but not at the fast one. The flow reads
``cb_clav`` 0.17 ns worse again, because its extraction puts more capacitance
on the pad net (see the run record "Closure: timing in both modes", section
Flow timing against sign-off), and it times ``pb_pa`` to a clock that starts
at the pad's core-side pin.

Of the core legs, sign-off's reports list only the mapping table's read (1.31
ns, as here) and the slices' hold into ``A_DIN`` (0.05 ns at the fast corner,
as here), and the flow's log lists the first (1.31 ns) and the second at other
pins (0.08 ns). Both give only the worst few paths of each clock group, the
flow's log without their start points, so they are not enough to compare the
other legs bus by bus.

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
