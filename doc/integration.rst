Kwango-SAR integration notes
============================

Kwango-SAR is delivered as a complete die with its pad ring, seal ring and
fill, for an 88-lead QFN. The die is 2,716 by 3,500 um, with a core of
1,955.04 by 2,736.72 um in its centre (derived in the plan, section
Floorplan). The function, registers and reset behaviour are in the interface
specification. These notes cover what the package and board designers, the
test engineers and the software writer need to bring the chip up.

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
east, where the 20 packet bus outputs can switch in one cycle.

The sign-off command measures power on the workload run (3.70 Mcell/s over
128 connections, random payloads) on the final netlist with extracted
parasitics. Its one figure, ``power_mw``, holds both supplies: the pad cells
draw about three quarters of it, nearly all from IOVDD into the 10 pF board
loads, so it must not be read as core power. The table splits Release 1.2's
power by supply (``make signoff`` runs ``scripts/power_by_supply.py``).
The pad cells count to IOVDD and every other cell to VDD.

.. list-table:: Power of Release 1.2 by supply (sign-off run 10)
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - supply and case
     - typical (1.2 V, 3.3 V, 25 C)
     - fast (1.32 V, 3.6 V, -40 C)
     - slow (1.08 V, 3.0 V, 125 C)
     - method
   * - VDD, workload
     - 17.48 mW
     - 21.33 mW
     - 15.01 mW
     - the sign-off power check at each corner
   * - VDD, workload, SRAMs by datasheet
     - 19.95 mW
     - 24.28 mW
     - 16.93 mW
     - the same, with each SRAM access at the kit datasheet's energy
   * - VDD, leakage
     - 0.017 mW
     - 0.038 mW
     - 0.091 mW
     - the leakage of every instance on VDD in the same check
   * - IOVDD, workload
     - 45.83 mW
     - 57.80 mW
     - 35.95 mW
     - the sign-off power check at each corner
   * - IOVDD, every signal pin at its highest rate
     - 193.61 mW
     - 239.39 mW
     - 154.73 mW
     - each pad's measured power scaled to its pin's highest toggle rate
   * - sign-off figure ``power_mw``, both supplies
     - 63.32 mW
     - 79.12 mW
     - 50.96 mW
     - the sign-off power check

For the supply design we take the fast corner's worst cases: 24.28 mW from VDD
(18.4 mA at 1.32 V) and 239.39 mW from IOVDD (66 mA at 3.6 V). The kit's SRAM
Liberty views give each access only a few fJ, while its datasheets give 118 pJ
an access for a 1024 x 64 macro at the typical corner. The SRAMs are therefore
counted again at the datasheet's energy for each clock edge with the macro
enabled (2.1 to 4.6 million accesses a second each in the workload). At the
typical corner the clock tree draws 4.55 mW of VDD, the registers 11.24 mW,
the other logic 1.55 mW and leakage 0.02 mW.

A die at 125 C leaks 0.091 mW from VDD at the slow corner (run 10,
``signoff/kwango_release12_slow.toml``): 0.046 mW in the ten SRAMs, the same
as their datasheets give at 1.08 V and 125 C, and 0.045 mW in the standard
cells. That is under 1% of the core's power on the workload, so a hot die
needs no more VDD than a cold one; the slow corner's lower supply and slower
edges make its dynamic power the lowest of the three. The kit's pad views
give the pad cells no leakage, so the IOVDD leakage is not known from them.

The IOVDD worst case lets each packet bus output and ``cb_clav`` toggle in
every cycle of its 100 MHz clock and ``pb_clk_out`` run at 100 MHz, every one
into its 10 pF load. The workload's random data toggles each packet bus output
about 15 million times a second, and ``pb_clk_out`` alone draws 24.1 mW at the
typical corner. ``spi_miso`` keeps the workload's count of toggles at its pad
pin (48 million a second), which is above the one change per SCLK period that
its driver can make, since the simulation counts changes on the pin while the
driver is off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - pin
     - frequency
     - duty cycle
     - period jitter
     - source
   * - ``core_clk``
     - 106 MHz (9.434 ns)
     - 50%
     - 0.28 ns
     - board oscillator
   * - ``cb_clk``
     - 100 MHz
     - 50%
     - 0.28 ns
     - forwarded by the ATM device with the cell bus
   * - ``pb_clk``
     - 100 MHz
     - 50%
     - 0.28 ns
     - board, the timing source of the packet bus
   * - ``spi_sclk``
     - up to 20 MHz
     - 50%
     - 0.28 ns
     - host SPI controller, low when idle, running only during a transfer
   * - ``pb_clk_out``
     - 100 MHz
     - as ``pb_clk``
     - as ``pb_clk``
     - forwarded by the chip to the packet bus receiver with the data

The four input clocks are asynchronous to each other, and any phase between
them is allowed. The constraints time each clock at a 50% duty cycle. In
function mode all flip-flops and SRAMs take the rising edge, so no path runs
from one edge of a clock to the other, and a duty cycle away from 50% only
narrows one phase. The sign-off run checks the minimum pulse widths at 50%
only.

The period jitter column is what the constraints leave for the clock source.
Sign-off times the clock trees as built and covers on-chip variation with 5%
derates, so the 0.28 ns of setup uncertainty is not spent on the chip. No
period of an input clock may be shorter than its nominal period less 0.28 ns
(9.154 ns for ``core_clk``, 9.72 ns for ``cb_clk`` and ``pb_clk``), noise
picked up on the clock trace included. Hold is checked with 0.05 ns of
uncertainty between a launch and a capture from the same source edge, where
period jitter cancels, so hold asks nothing more of the source. A slower
``spi_sclk`` only adds margin, because the SPI budgets scale with its period.

``pb_clk_out`` is taken back in through its pad to capture ``pb_pa``, so its
board trace should run point to point to the receiver, because a reflection on
it reaches that capture clock.

Timing at the pins
------------------

The chip is timed with these board conditions at the pins:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - condition
     - value
     - pins
   * - output load
     - 10 pF
     - every output, ``spi_miso`` and ``pb_clk_out`` included
   * - input transition
     - 0.5 ns or faster
     - every input, the clocks and ``rst_n`` included

A heavier load on an output slows its pad and uses up that pin's margin. The
budgets below count from the rising clock edge at the clock's own pin.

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
     - change no later than 45% of the ``spi_sclk`` period after a rising edge
   * - ``spi_miso``
     - valid 45% of the ``spi_sclk`` period before the next rising edge
   * - ``cb_data[7:0]``, ``pb_data[7:0]`` in shift
     - inputs change up to 10 ns after a clock edge, outputs valid 10 ns
       before the next edge

The slack at each pin of Release 1.2 is below, setup at the slow corner and
hold at the fast one, from the timing reports of sign-off run 10. The
reports list the worst paths of each clock, so a pin group whose hold they
do not reach is given as "met", which lies above the run's worst hold slack
of any path (+0.064 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - setup (ns)
     - hold (ns)
     - note
   * - ``cb_data``, ``cb_soc``, ``cb_enb_n``, ``cb_prty``
     - +0.93
     - met
     - worst ``cb_data[0]``
   * - ``cb_clav``
     - -0.257
     - met
     - listed miss
   * - ``pb_data``, ``pb_enb_n``, ``pb_sop``, ``pb_eop``, ``pb_mod``
     - +0.72
     - +0.34
     -
   * - ``pb_pa``
     - +0.21
     - +1.03
     -
   * - ``spi_mosi``, ``spi_cs_n``
     - +22.77
     - met
     -
   * - ``spi_miso``
     - +21.20
     - met
     -

Power-up and reset
------------------

1. Bring up both supplies with ``rst_n`` low and ``spi_cs_n`` high, and keep
   ``rst_n`` low until both are in range. Nothing in the design depends on the
   order in which the two supplies come up.
2. Run ``core_clk``, ``cb_clk`` and ``pb_clk``, and hold ``rst_n`` low for at
   least 100 ns with all three running. The ATM device must therefore drive
   ``cb_clk`` before ``rst_n`` is released.
3. Release ``rst_n`` while ``spi_cs_n`` is high. The SPI bit logic is reset by
   ``spi_cs_n`` and has no synchronizer, so a release during a transfer is not
   allowed. A pull-up on ``spi_cs_n`` keeps it high while the host is itself
   in reset.
4. The chip then clears its tables in about 1,030 core cycles (9.7 us).
   ``cb_clav`` stays low and table commands are ignored until INIT_DONE is 1.

``test_mode`` and ``scan_en`` must be tied low on the board for function
mode.

Each bus side can be restarted without disturbing the other with the CB and
PB soft resets in CONTROL, and the datapath with DP. Writing 1 to the bit
starts the reset, which lasts 32 core cycles and ends by itself, and the bit
reads 1 until then. CB and PB reach their bus side at a rising edge of
``cb_clk`` or ``pb_clk``, so ``cb_clav`` and the packet bus outputs keep
their timing at the pins through these resets; only ``rst_n`` changes them
at once. The resets are described in the interface specification,
section Resets:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 100 ns, with every clock but SPI running
     - everything, then the tables are initialised
   * - CB
     - 32 core cycles, timed by the chip
     - the cell FIFO, and a cell partly taken by the core is dropped as a runt
   * - PB
     - 32 core cycles, timed by the chip
     - the packet FIFO, and the frame being sent is aborted
   * - DP
     - 32 core cycles, timed by the chip
     - frames in progress and queued frames, lost without a count, both FIFOs,
       and the context and link tables, which are initialised again

A port opens again once both sides of its FIFO are out of reset and the
tables are initialised, which after ``rst_n`` or DP takes the 1,030 core
cycles of step 4. The register file, the counters and the mapping table are
kept through all three soft resets.

SPI bring-up
------------

SPI is mode 0, most significant bit first, with ``spi_mosi`` sampled at the
rising edge of ``spi_sclk``. Each transfer starts with a command byte whose
bit 7 is 1 for a read and 0 for a write and whose bits 6 to 0 hold the
register address.

.. list-table::
   :header-rows: 1
   :widths: 12 48 28 12

   * - transfer
     - ``spi_mosi``
     - ``spi_miso``
     - bits
   * - write
     - command, then 32 data bits
     - not used
     - 40
   * - read
     - command, then 8 turnaround bits (ignored)
     - 0 for 16 bits, then 32 data bits
     - 48

A write takes effect once its 40th bit has been sampled, and a shorter
transfer is ignored. A read returns the register as it was at the command's
last bit. ``spi_cs_n`` must stay high for at least 100 ns between transfers.
The interface specification (section SPI) gives the edge timing.

The registers used at bring-up are listed below (the interface specification,
section Registers, has the rest).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - address
     - register
     - use at bring-up
   * - 00
     - ID
     - reads 4B530003 (Release 1.1 reads 4B530002, Release 1.0 4B530001)
   * - 02
     - STATUS
     - bit 0 INIT_DONE, bit 1 CELL_PORT_OPEN, bit 2 PACKET_PORT_OPEN, bit 3
       TABLE_BUSY
   * - 03
     - MAX_CELLS
     - bits 9 to 0, largest frame in cells minus one, 3FF after reset
   * - 06
     - TABLE_ADDR
     - bits 10 to 0 index, bits 13 to 12 table (0 for the mapping table)
   * - 07
     - TABLE_DATA_LO
     - the mapping entry in bits 15 to 0
   * - 09
     - TABLE_CMD
     - write bit 1 WRITE or bit 2 CLOSE, read bit 0 BUSY

A mapping entry holds the DLCI in bits 15 to 6, ENABLE in bit 5 and DE_MODE in
bits 4 and 3. Bits 2 to 0 are reserved and should be written as 0. After
``rst_n`` all entries are 0, so all connections are disabled.

The bring-up goes as follows:

1. Read ID (command 80) and check for 4B530003, or 4B530002 on a Release 1.1
   chip and 4B530001 on a Release 1.0 chip. This proves the SPI wiring, tells
   software whether the read-and-clear page at 20 to 2F is there (from
   Release 1.1 on), and can be done while the tables are still being
   cleared.
2. Read STATUS (command 82) until INIT_DONE is 1.
3. If desired, write MAX_CELLS (command 03). A value of 0B drops frames longer
   than the 12 cells of the workload envelope as oversize before they fill the
   buffer.
4. Open each connection in use by writing its mapping entry with ENABLE set,
   in three writes: TABLE_ADDR, TABLE_DATA_LO, then TABLE_CMD with WRITE.
5. Read STATUS until it reads 00000007, with the tables initialised, both
   ports open and no table command busy.

For example, connection 5 is sent on as DLCI 100 (064), with DE_MODE 0, by
these three transfers:

=================== ============== ======================================
transfer            ``spi_mosi``   effect
=================== ============== ======================================
write TABLE_ADDR    06 00000005    mapping table, entry 5
write TABLE_DATA_LO 07 00001920    DLCI 064, ENABLE 1, DE_MODE 0
write TABLE_CMD     09 00000002    WRITE
=================== ============== ======================================

An entry takes about 6.3 us at 20 MHz, so all 2,048 entries take about
13 ms. A WRITE is done at most 32 core cycles after its 40th bit, well before
the next transfer's command ends (50 core cycles later at 20 MHz), so entries
can follow each other without reading BUSY. Cells of a
connection that is not yet enabled are dropped and counted as DROP_DISABLED.
To check an entry, write TABLE_ADDR and then TABLE_CMD with READ (09
00000001), and read TABLE_DATA_LO (command 87).

To take a connection out of service, write its entry with ENABLE 0 and then
write TABLE_CMD with CLOSE (09 00000004). A CLOSE waits until the core is
between two cells, so software reads TABLE_CMD (command 89) until BUSY is 0
before the next command. The counters can be read at any time after reset
(see Counters).

Counters
--------

The 16 event counters are 32 bits wide, count from 0 after ``rst_n``, wrap at
the top and are kept through the soft resets. Each is read at 10 to 1F, and
from Release 1.1 also at 20 to 2F, where the read clears it (the interface
specification, section Registers, lists them).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - transfer
     - address
     - command
     - effect
   * - read
     - 10 to 1F
     - 90 to 9F
     - returns the count and leaves it
   * - write
     - 10 to 1F
     - 10 to 1F
     - clears the counter, whatever the data
   * - read and clear
     - 20 to 2F
     - A0 to AF
     - returns the count and clears the counter in the same core cycle
       (added in Release 1.1)

Software that keeps running totals uses read and clear on a Release 1.1
chip. It reads counter 10 + n at 20 + n (DROP_CRC, for example, with command
A8) and adds the value to its total. An event in the cycle of the clear
counts in the next value, so the totals miss no event and count none twice.
On a Release 1.0 chip (ID 4B530001) software reads the counter and then
writes it to clear it, and the events between the read and the write are
lost. A read of 20 to 2F on Release 1.0 returns 0 and clears nothing, so
software reads ID first and chooses the method from it.

A read of 20 to 2F clears the counter once its command byte is in, so
software must always complete the 48 bits of such a read. A transfer cut
short after the command byte, or a driver that aborts it on a timeout, loses
the count. A failed read and clear cannot be repeated to recover the value,
because the second read returns only the events since the first.

A counter steps at most once a core cycle, so it cannot wrap in less than
40 s (2^32 cycles at 106 MHz). CELLS_ACCEPTED at the full cell rate wraps
after about 19 minutes. Reading every counter more often than every 40 s
keeps the totals exact.

Workload envelope
-----------------

The chip takes cells at the full rate of the cell bus without losing a good
frame while the traffic stays inside these bounds (the interface
specification, section Workload envelope):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - quantity
     - limit
   * - cell rate
     - one cell every 27 ``cb_clk`` cycles (3.70 million cells a second)
   * - connections with an open frame
     - 128 at a time
   * - frame length
     - 1 to 12 cells
   * - blocks held by open and queued frames
     - 960
   * - frames whose last cell has arrived but which have not left
     - CQ_DEPTH, counted at the rate of the packet bus

CQ_DEPTH is 48 in this design and can be read in CQ_LEVEL bits 22 to 16. The
packet bus sends L + 2 bytes a frame at two bytes a ``pb_clk`` cycle while
``pb_pa`` is high. For example, a frame of 12 cells carries at most 568
bytes and leaves in 285 ``pb_clk`` cycles (2.85 us), while its cells take 324
``cb_clk`` cycles (3.24 us) to arrive. Every cycle in which the receiver holds
``pb_pa`` low comes out of that margin. After the first edge at which the chip
sees ``pb_pa`` low it sends up to 4 more words, so the receiver must lower
``pb_pa`` while it still has room for them.

Frames of many connections that end together exceed the last bound, and the
sender then has to stagger the frame ends. Traffic beyond the envelope is
handled with drops, each counted by its cause. FREE_BLOCKS (04) and CQ_LEVEL
(05) show how close the chip runs to the bounds.

Scan and test mode
------------------

The chip has full scan in eight chains, none of which crosses a clock domain.
Chain i enters on ``cb_data[i]`` and leaves on ``pb_data[i]``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - as in Clocks
   * - shift
     - 1
     - 1
     - all clock pins at 25 MHz
   * - capture
     - 1
     - 0
     - at the shift rate, not timed

The chain lengths are those of Release 1.2's layout, as the floorplan check
and the scan flush count them in run 10. The lockup latch of chain 6 is not
counted, because it adds no shift cycle.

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
     - 1,284 each
   * - 5
     - cell bus
     - ``cb_clk``
     - ``cb_data[5]``, ``pb_data[5]``
     - 2,387
   * - 6
     - packet bus
     - ``pb_clk``
     - ``cb_data[6]``, ``pb_data[6]``
     - 68, behind a lockup latch
   * - 7
     - SPI
     - ``spi_sclk``
     - ``cb_data[7]``, ``pb_data[7]``
     - 121

To shift, hold ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` high, and run
all four clock pins at 25 MHz, as the shift constraints assume. Each scan
input is timed against the clock of its chain and against ``cb_clk``, so a
tester that drives the four clocks in phase and keeps to the shift budget in
Timing at the pins meets both. With ``test_mode`` at 1 the reset
synchronizers pass ``rst_n`` straight through, so ``rst_n`` low clears all
flip-flops at once. The clock gates are open while ``scan_en`` is 1. Only
shift is timed as a test mode.

The first flip-flop of chain 6 is the ``pb_pa`` capture register. It runs on
the clock that returns through the ``pb_clk_out`` pad, several ns after
``pb_clk``, so neither the tester nor a ``pb_clk`` flip-flop ahead of it
could give it hold. A lockup latch that is open while ``pb_clk`` is low sits
between ``cb_data[6]`` and that register and passes each bit half a shift
period after its launching edge. The tester must leave ``pb_clk_out``
undriven, because the pad's input side clocks that register, and must run
``pb_clk`` at the 50% duty cycle of the shift constraints, because the latch
passes data only while ``pb_clk`` is low.

The SRAMs are disabled during shift, and their BIST inputs are tied inactive,
so the memories have no test access from the pins. No test patterns are
delivered. The scan flush, a shift simulation of the routed netlist that
passes a random pattern through all eight chains, finds no bit wrong (own
checks of sign-off run 10). The longest chain, the cell bus chain with the
cell FIFO's words, takes 2,387 shift cycles, 95.5 us at 25 MHz.

Hand-off views
--------------

``make release-handoff`` collects the hand-off views of Release 1.2 from
its layout in ``build/release12/kwango/``, and ``make handoff`` those of
Release 1.0 in ``build/kwango/``. The releases have the same pads, pad list
and constraints; Release 1.2's die is the same and its core larger.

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
     - the pad list that is kept with the documents, with bond pad centres

The parasitics are extracted once with the flow's rules for the platform.
The maximum and minimum RC files scale every capacitance by 1.12 and 0.88
and keep the resistance, as the sign-off run does.

The Liberty models hold ``test_mode`` and ``scan_en`` at 0. They carry no
derates and no timing exceptions, so the SDC's 5% derates, its multicycle
path from ``spi_cs_n`` to ``spi_miso`` and its bounds apply on top. The
models have no check on ``pb_pa`` (see Open items). The models were
compared with flat timing once, on the layout of 35736a2 before closure:
within 0.23 ns at each port check, and at most 10 ps optimistic (run record
Hand-off views of 35736a2). That comparison was not made again on the
closing layout, whose views the same scripts write.

The SDC files are copies of the two mode files in ``constraints/``.

Open items
----------

The design is not yet signed off. The views are built from the best routed
design whether or not it is signed off, and the README's status table gives
each open figure. The items still open on the sign-off pending list, and the
one known gap in the views, affect the package, the board and the tester as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - item
     - figure
     - effect
   * - load of the ``spi_miso`` and ``pb_clk_out`` pads
     - 10.35 and 10.39 pF at the slow corner (sign-off run 10), the 10 pF
       board load plus the pad's input side, against tables that end at
       10 pF
     - The timer extrapolates these two pads 0.4% past their last table
       point, so their pin timing is an estimate to that extent (run record
       Pad load of spi_miso and pb_clk_out). A board load of 9.6 pF or less
       on these two pins keeps both pads inside their tables.
   * - ``cb_clav`` output budget
     - -0.257 ns at the slow corner (sign-off run 10): the cb_clk pad, the
       flop beside the cb_clav pad and the 30 mA pad into 10 pF take
       4.98 ns of the 4.72 ns left after uncertainty
     - At the slow corner ``cb_clav`` is valid 4.74 ns, not 5.0 ns, before
       the next ``cb_clk`` edge at the pin, so the ATM device must sample it
       with 0.26 ns less setup time than the budget gives. The typical and
       fast corners meet the budget.
   * - the kit's extra DRC rule sets 0 and 4
     - not ended after 239 minutes each on Release 1.1 and stopped (run 8);
       sets 1, 2, 3 and 5 ended with no marker there, and none of the extra
       sets has been run on Release 1.2, whose main rules and density end
       with no marker
     - The rules of set 0 (seal ring, implants, wells, devices, pads and
       more) and the latch-up rules LU.c and LU.c1 of set 4 have no verdict
       on this die. A foundry or chip-level DRC run with the full deck
       would close them.
   * - ``pb_pa`` in the Liberty models
     - no check, because its capture clock returns through the
       ``pb_clk_out`` pad and a model can relate a check only to a clock pin
     - A board timing run with the models does not check ``pb_pa``, so it
       must be checked by hand against its budget in Timing at the pins.
       With the fed-back clock kept, a model passed ``pb_pa`` hold at zero
       input delay where the flat layout misses it by 4.8 ns (run record
       Hand-off views of 35736a2, section Timing models).
