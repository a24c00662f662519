.. Written by scripts/pad_list.py from the final DEF; edit the script, not this page.

Pad list
========

Kwango-SAR has 88 pads: 52 signal pads, 16 core supply pads (VDD
and VSS) and 20 I/O supply pads (IOVDD and IOVSS). Each pad cell has a
bond pad outside it, towards the die edge. The signal pads drive and receive
at the I/O supply, so their domain is I/O, and only the VDD and VSS pads feed
the core.

Pads are numbered in package order, counter-clockwise as seen from above the
die, starting with the northmost pad of the west edge, as in the integration
notes. Numbering runs south along the west edge, east along the south edge,
north along the east edge and west along the north edge. Bond pad centres are in die coordinates, with the
origin at the die's lower left corner. The die is 2716 x 3500 um.

The script that writes this list also checks it. Each signal pad must sit on
the edge and use the cell that the interface specification gives in its
section Pins, and the supply pads must match its counts. Each edge must hold
its pads in the order of the plan's section Pad ring, and each number must
name the pad that the integration notes give it in their section Pads.

=== =========== ================ ===== ====================== ====== ======== ========
no. pad         instance         side  cell                   domain x (um)   y (um)
=== =========== ================ ===== ====================== ====== ======== ========
1   IOVSS       u_pad_iovss_s0   west  sg13g2_IOPadIOVss      I/O    105.000  3100.000
2   IOVDD       u_pad_iovdd_s0   west  sg13g2_IOPadIOVdd      I/O    105.000  3006.000
3   cb_prty     u_pad_cb_prty    west  sg13g2_IOPadIn         I/O    105.000  2912.000
4   cb_enb_n    u_pad_cb_enb_n   west  sg13g2_IOPadIn         I/O    105.000  2818.000
5   cb_soc      u_pad_cb_soc     west  sg13g2_IOPadIn         I/O    105.000  2724.000
6   cb_data[15] u_pad_cb_data_15 west  sg13g2_IOPadIn         I/O    105.000  2630.000
7   VSS         u_pad_vss_s1     west  sg13g2_IOPadVss        core   105.000  2536.000
8   VDD         u_pad_vdd_s1     west  sg13g2_IOPadVdd        core   105.000  2442.000
9   cb_data[14] u_pad_cb_data_14 west  sg13g2_IOPadIn         I/O    105.000  2348.000
10  cb_data[13] u_pad_cb_data_13 west  sg13g2_IOPadIn         I/O    105.000  2254.000
11  cb_data[12] u_pad_cb_data_12 west  sg13g2_IOPadIn         I/O    105.000  2160.000
12  cb_data[11] u_pad_cb_data_11 west  sg13g2_IOPadIn         I/O    105.000  2066.000
13  cb_data[10] u_pad_cb_data_10 west  sg13g2_IOPadIn         I/O    105.000  1972.000
14  IOVSS       u_pad_iovss_n0   west  sg13g2_IOPadIOVss      I/O    105.000  1878.000
15  IOVDD       u_pad_iovdd_n0   west  sg13g2_IOPadIOVdd      I/O    105.000  1784.000
16  cb_data[9]  u_pad_cb_data_9  west  sg13g2_IOPadIn         I/O    105.000  1690.000
17  cb_data[8]  u_pad_cb_data_8  west  sg13g2_IOPadIn         I/O    105.000  1596.000
18  cb_data[7]  u_pad_cb_data_7  west  sg13g2_IOPadIn         I/O    105.000  1502.000
19  cb_data[6]  u_pad_cb_data_6  west  sg13g2_IOPadIn         I/O    105.000  1408.000
20  cb_data[5]  u_pad_cb_data_5  west  sg13g2_IOPadIn         I/O    105.000  1314.000
21  VSS         u_pad_vss_s0     west  sg13g2_IOPadVss        core   105.000  1220.000
22  VDD         u_pad_vdd_s0     west  sg13g2_IOPadVdd        core   105.000  1126.000
23  cb_data[4]  u_pad_cb_data_4  west  sg13g2_IOPadIn         I/O    105.000  1032.000
24  cb_data[3]  u_pad_cb_data_3  west  sg13g2_IOPadIn         I/O    105.000  938.000
25  cb_data[2]  u_pad_cb_data_2  west  sg13g2_IOPadIn         I/O    105.000  844.000
26  cb_data[1]  u_pad_cb_data_1  west  sg13g2_IOPadIn         I/O    105.000  750.000
27  cb_data[0]  u_pad_cb_data_0  west  sg13g2_IOPadIn         I/O    105.000  656.000
28  IOVSS       u_pad_iovss_e3   west  sg13g2_IOPadIOVss      I/O    105.000  562.000
29  IOVDD       u_pad_iovdd_e3   west  sg13g2_IOPadIOVdd      I/O    105.000  468.000
30  cb_clav     u_pad_cb_clav    west  sg13g2_IOPadOut30mA    I/O    105.000  374.000
31  cb_clk      u_pad_cb_clk     south sg13g2_IOPadIn         I/O    434.000  105.000
32  IOVDD       u_pad_iovdd_e1   south sg13g2_IOPadIOVdd      I/O    588.000  105.000
33  IOVSS       u_pad_iovss_e1   south sg13g2_IOPadIOVss      I/O    742.000  105.000
34  VDD         u_pad_vdd_n0     south sg13g2_IOPadVdd        core   896.000  105.000
35  VSS         u_pad_vss_n0     south sg13g2_IOPadVss        core   1050.000 105.000
36  test_mode   u_pad_test_mode  south sg13g2_IOPadIn         I/O    1204.000 105.000
37  scan_en     u_pad_scan_en    south sg13g2_IOPadIn         I/O    1358.000 105.000
38  VDD         u_pad_vdd_n1     south sg13g2_IOPadVdd        core   1512.000 105.000
39  VSS         u_pad_vss_n1     south sg13g2_IOPadVss        core   1666.000 105.000
40  IOVDD       u_pad_iovdd_e2   south sg13g2_IOPadIOVdd      I/O    1820.000 105.000
41  IOVSS       u_pad_iovss_e2   south sg13g2_IOPadIOVss      I/O    1974.000 105.000
42  pb_clk      u_pad_pb_clk     south sg13g2_IOPadIn         I/O    2128.000 105.000
43  pb_clk_out  u_pad_pb_clk_out south sg13g2_IOPadInOut30mA  I/O    2282.000 105.000
44  pb_pa       u_pad_pb_pa      east  sg13g2_IOPadIn         I/O    2611.000 366.000
45  pb_enb_n    u_pad_pb_enb_n   east  sg13g2_IOPadOut30mA    I/O    2611.000 452.000
46  pb_sop      u_pad_pb_sop     east  sg13g2_IOPadOut30mA    I/O    2611.000 538.000
47  IOVDD       u_pad_iovdd_s1   east  sg13g2_IOPadIOVdd      I/O    2611.000 624.000
48  IOVSS       u_pad_iovss_s1   east  sg13g2_IOPadIOVss      I/O    2611.000 710.000
49  pb_eop      u_pad_pb_eop     east  sg13g2_IOPadOut30mA    I/O    2611.000 796.000
50  pb_mod      u_pad_pb_mod     east  sg13g2_IOPadOut30mA    I/O    2611.000 882.000
51  pb_data[0]  u_pad_pb_data_0  east  sg13g2_IOPadOut30mA    I/O    2611.000 968.000
52  pb_data[1]  u_pad_pb_data_1  east  sg13g2_IOPadOut30mA    I/O    2611.000 1054.000
53  IOVDD       u_pad_iovdd_w0   east  sg13g2_IOPadIOVdd      I/O    2611.000 1140.000
54  IOVSS       u_pad_iovss_w0   east  sg13g2_IOPadIOVss      I/O    2611.000 1226.000
55  pb_data[2]  u_pad_pb_data_2  east  sg13g2_IOPadOut30mA    I/O    2611.000 1312.000
56  pb_data[3]  u_pad_pb_data_3  east  sg13g2_IOPadOut30mA    I/O    2611.000 1398.000
57  pb_data[4]  u_pad_pb_data_4  east  sg13g2_IOPadOut30mA    I/O    2611.000 1484.000
58  pb_data[5]  u_pad_pb_data_5  east  sg13g2_IOPadOut30mA    I/O    2611.000 1570.000
59  VDD         u_pad_vdd_w0     east  sg13g2_IOPadVdd        core   2611.000 1656.000
60  VSS         u_pad_vss_w0     east  sg13g2_IOPadVss        core   2611.000 1742.000
61  pb_data[6]  u_pad_pb_data_6  east  sg13g2_IOPadOut30mA    I/O    2611.000 1828.000
62  pb_data[7]  u_pad_pb_data_7  east  sg13g2_IOPadOut30mA    I/O    2611.000 1914.000
63  pb_data[8]  u_pad_pb_data_8  east  sg13g2_IOPadOut30mA    I/O    2611.000 2000.000
64  pb_data[9]  u_pad_pb_data_9  east  sg13g2_IOPadOut30mA    I/O    2611.000 2086.000
65  IOVDD       u_pad_iovdd_w1   east  sg13g2_IOPadIOVdd      I/O    2611.000 2172.000
66  IOVSS       u_pad_iovss_w1   east  sg13g2_IOPadIOVss      I/O    2611.000 2258.000
67  pb_data[10] u_pad_pb_data_10 east  sg13g2_IOPadOut30mA    I/O    2611.000 2344.000
68  pb_data[11] u_pad_pb_data_11 east  sg13g2_IOPadOut30mA    I/O    2611.000 2430.000
69  pb_data[12] u_pad_pb_data_12 east  sg13g2_IOPadOut30mA    I/O    2611.000 2516.000
70  pb_data[13] u_pad_pb_data_13 east  sg13g2_IOPadOut30mA    I/O    2611.000 2602.000
71  VDD         u_pad_vdd_w1     east  sg13g2_IOPadVdd        core   2611.000 2688.000
72  VSS         u_pad_vss_w1     east  sg13g2_IOPadVss        core   2611.000 2774.000
73  pb_data[14] u_pad_pb_data_14 east  sg13g2_IOPadOut30mA    I/O    2611.000 2860.000
74  pb_data[15] u_pad_pb_data_15 east  sg13g2_IOPadOut30mA    I/O    2611.000 2946.000
75  IOVDD       u_pad_iovdd_w2   east  sg13g2_IOPadIOVdd      I/O    2611.000 3032.000
76  IOVSS       u_pad_iovss_w2   east  sg13g2_IOPadIOVss      I/O    2611.000 3118.000
77  VSS         u_pad_vss_e1     north sg13g2_IOPadVss        core   2260.000 3395.000
78  VDD         u_pad_vdd_e1     north sg13g2_IOPadVdd        core   2095.000 3395.000
79  spi_miso    u_pad_spi_miso   north sg13g2_IOPadTriOut30mA I/O    1930.000 3395.000
80  spi_mosi    u_pad_spi_mosi   north sg13g2_IOPadIn         I/O    1765.000 3395.000
81  IOVSS       u_pad_iovss_e0   north sg13g2_IOPadIOVss      I/O    1600.000 3395.000
82  IOVDD       u_pad_iovdd_e0   north sg13g2_IOPadIOVdd      I/O    1435.000 3395.000
83  spi_cs_n    u_pad_spi_cs_n   north sg13g2_IOPadIn         I/O    1270.000 3395.000
84  spi_sclk    u_pad_spi_sclk   north sg13g2_IOPadIn         I/O    1105.000 3395.000
85  VSS         u_pad_vss_e0     north sg13g2_IOPadVss        core   940.000  3395.000
86  VDD         u_pad_vdd_e0     north sg13g2_IOPadVdd        core   775.000  3395.000
87  rst_n       u_pad_rst_n      north sg13g2_IOPadIn         I/O    610.000  3395.000
88  core_clk    u_pad_core_clk   north sg13g2_IOPadIn         I/O    445.000  3395.000
=== =========== ================ ===== ====================== ====== ======== ========
