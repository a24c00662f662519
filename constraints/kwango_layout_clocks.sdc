# Layout only, read after the mode's own constraints

# The layout tool's timer finds no path through the pb_clk_out pad from its
# core side to its pad pin, so it gives pb_clk_fb no latency and turns the
# pb_pa checks around. During layout the fed-back clock starts at the pad's
# core-side pin instead, and pb_pa is timed to it there. The forwarded clock
# at the port and the fed-back one leave the same pad pin, so the budget
# carries over. The minimum also takes off the pad's input side (0.15 ns at
# the slow corner) and 0.2 ns for the two timers' difference at the fast
# corner, where sign-off found 0.04 ns of hold missing with 0.15 alone.
set fed_back_pin [get_pins u_pad_pb_clk_out/p2c]
create_clock -name pb_clk_fb_layout -period [get_property [get_clocks pb_clk] period] $fed_back_pin
set_propagated_clock [get_clocks pb_clk_fb_layout]
set_input_delay -clock pb_clk_fb_layout -max 4.5 [get_ports pb_pa]
set_input_delay -clock pb_clk_fb_layout -min -0.35 [get_ports pb_pa]
set_clock_uncertainty -setup 0.28 [get_clocks pb_clk_fb_layout]
set_clock_uncertainty -hold 0.05 [get_clocks pb_clk_fb_layout]
