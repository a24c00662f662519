Kwango-SAR integration notes
============================

Kwango-SAR is delivered as a complete die with its pad ring, seal ring and
fill, for an 88-lead QFN. The die is 2,716 by 3,500 um, with a core of
1,955.04 by 2,736.72 um in its centre (derived in the plan, section
Floorplan). The function, registers and reset behaviour are in the interface
specification. These notes cover what the package, board and test teams need.

Pads
----

The pads are numbered counter-clockwise seen from above, starting at the north
end of the west edge, as QFN leads are usually numbered, so the bond plan can
map pad n to lead n. The west edge carries the cell bus, the east edge the
packet bus, and the north and south edges the clocks, SPI, reset and test
pins. Pads are spread evenly along each edge with filler cells between them,
and each has its bond pad just outside it.

===  =====  ===============  ======================  ==============
pad  edge   name             cell                    use
===  =====  ===============  ======================  ==============
1    west   IOVSS            sg13g2_IOPadIOVss       I/O supply
2    west   IOVDD            sg13g2_IOPadIOVdd       I/O supply
3    west   ``cb_prty``      sg13g2_IOPadIn          in
4    west   ``cb_enb_n``     sg13g2_IOPadIn          in
5    west   ``cb_soc``       sg13g2_IOPadIn          in
6    west   ``cb_data[15]``  sg13g2_IOPadIn          in
7    west   VSS              sg13g2_IOPadVss         core supply
8    west   VDD              sg13g2_IOPadVdd         core supply
9    west   ``cb_data[14]``  sg13g2_IOPadIn          in
10   west   ``cb_data[13]``  sg13g2_IOPadIn          in
11   west   ``cb_data[12]``  sg13g2_IOPadIn          in
12   west   ``cb_data[11]``  sg13g2_IOPadIn          in
13   west   ``cb_data[10]``  sg13g2_IOPadIn          in
14   west   IOVSS            sg13g2_IOPadIOVss       I/O supply
15   west   IOVDD            sg13g2_IOPadIOVdd       I/O supply
16   west   ``cb_data[9]``   sg13g2_IOPadIn          in
17   west   ``cb_data[8]``   sg13g2_IOPadIn          in
18   west   ``cb_data[7]``   sg13g2_IOPadIn          in
19   west   ``cb_data[6]``   sg13g2_IOPadIn          in
20   west   ``cb_data[5]``   sg13g2_IOPadIn          in
21   west   VSS              sg13g2_IOPadVss         core supply
22   west   VDD              sg13g2_IOPadVdd         core supply
23   west   ``cb_data[4]``   sg13g2_IOPadIn          in
24   west   ``cb_data[3]``   sg13g2_IOPadIn          in
25   west   ``cb_data[2]``   sg13g2_IOPadIn          in
26   west   ``cb_data[1]``   sg13g2_IOPadIn          in
27   west   ``cb_data[0]``   sg13g2_IOPadIn          in
28   west   IOVSS            sg13g2_IOPadIOVss       I/O supply
29   west   IOVDD            sg13g2_IOPadIOVdd       I/O supply
30   west   ``cb_clav``      sg13g2_IOPadOut30mA     out
31   south  ``cb_clk``       sg13g2_IOPadIn          in
32   south  IOVDD            sg13g2_IOPadIOVdd       I/O supply
33   south  IOVSS            sg13g2_IOPadIOVss       I/O supply
34   south  VDD              sg13g2_IOPadVdd         core supply
35   south  VSS              sg13g2_IOPadVss         core supply
36   south  ``test_mode``    sg13g2_IOPadIn          in
37   south  ``scan_en``      sg13g2_IOPadIn          in
38   south  VDD              sg13g2_IOPadVdd         core supply
39   south  VSS              sg13g2_IOPadVss         core supply
40   south  IOVDD            sg13g2_IOPadIOVdd       I/O supply
41   south  IOVSS            sg13g2_IOPadIOVss       I/O supply
42   south  ``pb_clk``       sg13g2_IOPadIn          in
43   south  ``pb_clk_out``   sg13g2_IOPadInOut30mA   out, fed back
44   east   ``pb_pa``        sg13g2_IOPadIn          in
45   east   ``pb_enb_n``     sg13g2_IOPadOut30mA     out
46   east   ``pb_sop``       sg13g2_IOPadOut30mA     out
47   east   IOVDD            sg13g2_IOPadIOVdd       I/O supply
48   east   IOVSS            sg13g2_IOPadIOVss       I/O supply
49   east   ``pb_eop``       sg13g2_IOPadOut30mA     out
50   east   ``pb_mod``       sg13g2_IOPadOut30mA     out
51   east   ``pb_data[0]``   sg13g2_IOPadOut30mA     out
52   east   ``pb_data[1]``   sg13g2_IOPadOut30mA     out
53   east   IOVDD            sg13g2_IOPadIOVdd       I/O supply
54   east   IOVSS            sg13g2_IOPadIOVss       I/O supply
55   east   ``pb_data[2]``   sg13g2_IOPadOut30mA     out
56   east   ``pb_data[3]``   sg13g2_IOPadOut30mA     out
57   east   ``pb_data[4]``   sg13g2_IOPadOut30mA     out
58   east   ``pb_data[5]``   sg13g2_IOPadOut30mA     out
59   east   VDD              sg13g2_IOPadVdd         core supply
60   east   VSS              sg13g2_IOPadVss         core supply
61   east   ``pb_data[6]``   sg13g2_IOPadOut30mA     out
62   east   ``pb_data[7]``   sg13g2_IOPadOut30mA     out
63   east   ``pb_data[8]``   sg13g2_IOPadOut30mA     out
64   east   ``pb_data[9]``   sg13g2_IOPadOut30mA     out
65   east   IOVDD            sg13g2_IOPadIOVdd       I/O supply
66   east   IOVSS            sg13g2_IOPadIOVss       I/O supply
67   east   ``pb_data[10]``  sg13g2_IOPadOut30mA     out
68   east   ``pb_data[11]``  sg13g2_IOPadOut30mA     out
69   east   ``pb_data[12]``  sg13g2_IOPadOut30mA     out
70   east   ``pb_data[13]``  sg13g2_IOPadOut30mA     out
71   east   VDD              sg13g2_IOPadVdd         core supply
72   east   VSS              sg13g2_IOPadVss         core supply
73   east   ``pb_data[14]``  sg13g2_IOPadOut30mA     out
74   east   ``pb_data[15]``  sg13g2_IOPadOut30mA     out
75   east   IOVDD            sg13g2_IOPadIOVdd       I/O supply
76   east   IOVSS            sg13g2_IOPadIOVss       I/O supply
77   north  VSS              sg13g2_IOPadVss         core supply
78   north  VDD              sg13g2_IOPadVdd         core supply
79   north  ``spi_miso``     sg13g2_IOPadTriOut30mA  out, tri-state
80   north  ``spi_mosi``     sg13g2_IOPadIn          in
81   north  IOVSS            sg13g2_IOPadIOVss       I/O supply
82   north  IOVDD            sg13g2_IOPadIOVdd       I/O supply
83   north  ``spi_cs_n``     sg13g2_IOPadIn          in
84   north  ``spi_sclk``     sg13g2_IOPadIn          in
85   north  VSS              sg13g2_IOPadVss         core supply
86   north  VDD              sg13g2_IOPadVdd         core supply
87   north  ``rst_n``        sg13g2_IOPadIn          in
88   north  ``core_clk``     sg13g2_IOPadIn          in
===  =====  ===============  ======================  ==============

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.
``spi_miso`` is released while ``spi_cs_n`` is high, so the line can be shared
with other SPI slaves, and a weak pull on the board keeps it defined when no
slave drives it. ``pb_clk_out`` uses a bidirectional pad whose input side
feeds the forwarded clock back into the chip.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 42

   * - supply
     - voltage
     - pads
     - feeds
   * - VDD, VSS
     - 1.2 V (1.08 to 1.32 V)
     - 8 each
     - core logic and SRAMs, through the core ring
   * - IOVDD, IOVSS
     - 3.3 V (3.0 to 3.6 V)
     - 10 each
     - pad drivers and receivers

The I/O supply rails run around the whole pad ring. Each bus edge has supply
pairs of its own beside its drivers, three on the west edge and four on the
east, where the 20 packet bus outputs can switch in one cycle. The core draws
about 20 mW at the typical corner (estimate, see the plan, section Power
grid). The pad drivers draw about 70 mW from IOVDD with random data at full
rate into 10 pF (estimate), most of it for the packet bus and ``pb_clk_out``.
Nothing in the design depends on the order in which the two supplies come up,
but ``rst_n`` must be held low until both are in range.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - pin
     - frequency
     - source
   * - ``core_clk``
     - 106 MHz
     - board oscillator
   * - ``cb_clk``
     - 100 MHz
     - forwarded by the ATM device with the cell bus
   * - ``pb_clk``
     - 100 MHz
     - board, the timing source of the packet bus
   * - ``pb_clk_out``
     - 100 MHz
     - forwarded by the chip to the packet bus receiver with the data
   * - ``spi_sclk``
     - up to 20 MHz
     - host SPI controller, low when idle, running only during a transfer

The four input clocks are asynchronous to each other, and any phase between
them is allowed. Each clock is timed with 0.28 ns of setup uncertainty, which
board jitter shares with the on-chip margins. ``pb_clk_out`` is taken back in
through its pad to capture ``pb_pa``, so its board trace should run point to
point to the receiver, because a reflection on it reaches that capture clock.

Timing at the pins
------------------

The chip is timed with 10 pF on every output and with input edges of 0.5 ns or
faster at the pins. Budgets count from the rising clock edge at the clock's
own pin.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - pins
     - budget
   * - ``cb_data``, ``cb_soc``, ``cb_enb_n``, ``cb_prty``
     - change between 1.0 and 4.0 ns after a ``cb_clk`` edge
   * - ``cb_clav``
     - valid 5.0 ns before the next ``cb_clk`` edge, held until that edge
   * - ``pb_data``, ``pb_enb_n``, ``pb_sop``, ``pb_eop``, ``pb_mod``
     - valid 5.0 ns before the next ``pb_clk_out`` edge, held until that edge
   * - ``pb_pa``
     - changes no earlier than a ``pb_clk_out`` edge and no later than 4.5 ns
       after it
   * - ``spi_mosi``, ``spi_cs_n``
     - set up 45% of the ``spi_sclk`` period before the rising edge
   * - ``spi_miso``
     - valid 45% of the ``spi_sclk`` period before the next rising edge
   * - ``cb_data[7:0]``, ``pb_data[7:0]`` in shift
     - inputs change up to 10 ns after a clock edge, outputs valid 10 ns
       before the next edge

``cb_clav`` misses its budget by 0.60 ns at the slow corner in the routed
layout (the plan, section Port timing), and the sender must allow for that.
The sign-off run gives the final figure.

Reset sequence
--------------

1. Bring up both supplies with ``rst_n`` low and ``spi_cs_n`` high.
2. Run ``core_clk``, ``cb_clk`` and ``pb_clk``, and hold ``rst_n`` low for at
   least the minimum in the interface specification (section Resets).
3. Release ``rst_n`` while ``spi_cs_n`` is high. The SPI bit logic is reset by
   ``spi_cs_n`` and has no synchronizer, so a release during a transfer is not
   allowed.
4. Poll STATUS until INIT_DONE is 1. The chip clears its tables in about
   10 us, and ``cb_clav`` stays low until then.
5. Write the mapping entry of each connection in use. An entry takes three
   40-bit transfers (TABLE_ADDR, TABLE_DATA_LO, TABLE_CMD), about 6.3 us at
   20 MHz, so all 2,048 entries take about 13 ms. Cells of connections not yet
   enabled are dropped and counted as DROP_DISABLED.

A bus side can be restarted without disturbing the other with the CB and PB
soft resets in CONTROL, and the datapath with DP. To take a connection out of
service, clear its ENABLE bit and then issue CLOSE.

Hand-off views
--------------

``make handoff`` collects the hand-off views from the routed design in
``build/kwango/``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - view
     - file
     - contents
   * - GDS
     - ``final.gds``
     - the die with pads, bond pads, seal ring and fill
   * - LEF
     - ``kwango.lef``
     - outline, the bond pads as pins on TopMetal2, and every layer blocked
       over the die
   * - Liberty
     - ``kwango_slow_1p08V_125C.lib``, ``kwango_typ_1p20V_25C.lib``,
       ``kwango_fast_1p32V_m40C.lib``
     - pin timing of the function mode at the three corners
   * - netlist
     - ``kwango.v``
     - routed netlist with scan chains and signal pads, without fill cells,
       supply pads, corners and bond pads
   * - netlist
     - ``kwango_pg.v``
     - the same with every pad-ring cell and the supply connections, for LVS
   * - SPEF
     - ``kwango_slow_1p08V_125C.spef``, ``kwango_typ_1p20V_25C.spef``,
       ``kwango_fast_1p32V_m40C.spef``
     - extracted parasitics at maximum, typical and minimum RC
   * - SDC
     - ``kwango_func.sdc``, ``kwango_shift.sdc``
     - constraints of the two modes
   * - pads
     - ``pad_list.rst``
     - the pad list of ``doc/pad_list.rst``, with bond pad centres

The parasitics are extracted once with the flow's rules for the platform.
The maximum and minimum RC files scale every capacitance by 1.12 and 0.88
and keep the resistance, as the sign-off run does.

The Liberty models hold ``test_mode`` and ``scan_en`` at 0. They carry no
derates and no timing exceptions, so the SDC's 5% derates, its multicycle
path from ``spi_cs_n`` to ``spi_miso`` and its bounds apply on top. Note that
the models have no check on ``pb_pa``, because its capture clock returns
through the ``pb_clk_out`` pad and a model can relate a check only to a clock
pin. The 4.5 ns budget of ``pb_pa`` to ``pb_clk_out`` in the interface
specification is met in flat timing. Against flat timing of the same layout
the models are within 0.23 ns at every port check, and never optimistic by
more than 10 ps.

The SDC files are those of ``constraints/`` less the line that sources the
sign-off command's helpers, which neither mode calls.

Scan access
-----------

The chip has full scan in eight chains, which never cross a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - chain
     - domain
     - clock pin
     - scan in, out
     - flip-flops
   * - 0 to 4
     - core
     - ``core_clk``
     - ``cb_data[i]``, ``pb_data[i]``
     - 1,283 each
   * - 5
     - cell bus
     - ``cb_clk``
     - ``cb_data[5]``, ``pb_data[5]``
     - 1,221
   * - 6
     - packet bus
     - ``pb_clk``
     - ``cb_data[6]``, ``pb_data[6]``
     - 66
   * - 7
     - SPI
     - ``spi_sclk``
     - ``cb_data[7]``, ``pb_data[7]``
     - 121

To shift, hold ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` high, and run
every clock pin at 25 MHz. With ``test_mode`` at 1 the reset synchronizers
pass ``rst_n`` straight through, so ``rst_n`` low clears every flip-flop at
once. The clock gates are open while ``scan_en`` is 1. The packet bus chain
includes the ``pb_pa`` capture register on the clock fed back through the
``pb_clk_out`` pad, which keeps running in shift. Capture cycles are given
with ``scan_en`` at 0 at the shift rate. Only shift is timed as a test mode.

The SRAMs are disabled during shift, and their BIST inputs are tied inactive,
so the memories have no test access from the pins. No test patterns are
delivered. The chains are checked by a shift simulation through every chain,
which passed on the routed netlist. The longest chains take 1,283 shift
cycles, 51.3 us at 25 MHz.

Status
------

The views are built from the best routed design whether or not it is signed
off. What is not yet signed off, with each open figure, is listed in the
README's status table.
