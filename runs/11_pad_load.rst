Pad load of spi_miso and pb_clk_out
===================================

Every timing run since run 1 fails electrical on two pads::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_pb_clk_out/pad
      1.039e+04 fF (at most 1e+04), u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)

The board load is 10 pF on every output, as the requirements state. A pad
that also has an input side, tri-state or bidirectional, adds its own pin
capacitance to that load, and the kit characterises the tri-state and
bidirectional pads only up to 10 pF. The push-pull output pads have no input
side and tables up to 15 or 30 pF, so the other 21 outputs pass.

Pads of the kit (slow corner Liberty, pin ``pad``):

========================== ================ ====================== ===========
cell                       own pin (pF)     load index up to (pF)  board 10 pF
========================== ================ ====================== ===========
sg13g2_IOPadTriOut4mA      0.166            10                     10.17
sg13g2_IOPadTriOut16mA     0.249            10                     10.25
sg13g2_IOPadTriOut30mA     0.345            10                     10.35
sg13g2_IOPadInOut4mA       0.190            10                     10.19
sg13g2_IOPadInOut16mA      0.272            10                     10.27
sg13g2_IOPadInOut30mA      0.366            10                     10.37
sg13g2_IOPadOut30mA        none             30                     10.00
========================== ================ ====================== ===========

Three attempts were made, none of them with a board load under 10 pF:

1. Another tri-state or bidirectional pad of the kit. Each one's own pin
   capacitance puts the load over its 10 pF index, so every one fails the
   same way, and the weaker ones would also slow the pad path that the
   budgets were derived for (4.1 ns for a 30 mA pad into 10 pF).
2. ``spi_miso`` on a push-pull ``sg13g2_IOPadOut30mA``. Its table reaches
   30 pF. The interface specification releases ``spi_miso`` while
   ``spi_cs_n`` is high so that the chip can share its SPI bus with other
   devices, as a management bus on a line card does. A push-pull pad would
   drive the shared line against the other slaves, so this loses function.
3. ``pb_clk_out`` on a push-pull pad, with pb_pa captured on pb_clk instead
   of the clock fed back through the pad. At the slow corner pb_pa then
   arrives at about 10.5 ns after the pb_clk edge at the pin (1.0 ns of
   tree to the output pad, 4.0 ns of pad into 10 pF, 4.5 ns of budget and
   1.0 ns of falling input pad), where the next pb_clk edge reaches the
   capture register at about 11 ns, less 0.28 ns of uncertainty and 0.36 ns
   of setup: about -0.1 ns, which the plan already found. A separate input
   pad for the returned clock would need a 53rd signal pad, and the package
   has 52.

The row stays in ``signoff/pending`` with its figure (10.39 and 10.35 pF at
the slow corner) and cause. The pads' delay at 10.39 pF lies 0.4% beyond the
last table point, so the timer extrapolates it, and the figures for these
two pads' paths are estimates to that extent.
