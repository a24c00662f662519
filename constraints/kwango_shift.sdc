# Kwango-SAR scan shift mode

# Clocks, each pin driven by the tester at 25 MHz
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cb_clk -period $shift_period [get_ports cb_clk]
create_clock -name pb_clk -period $shift_period [get_ports pb_clk]
create_clock -name spi_sclk -period $shift_period [get_ports spi_sclk]

# pb_clk leaves through the pb_clk_out pad, and the pad's input side returns
# it to the pb_pa capture register. The timer follows a clock from the pad's
# bond pin both ways, out to the port and back in through the pad, but not
# back from the port. So pb_clk_fb is defined on the bond pin, for the
# returned copy, and pb_clk_out on the port, for the packet bus.
create_generated_clock -name pb_clk_fb -source [get_ports pb_clk] -divide_by 1 [get_pins u_pad_pb_clk_out/pad]
create_generated_clock -name pb_clk_out -source [get_pins u_pad_pb_clk_out/pad] -master_clock pb_clk_fb -divide_by 1 [get_ports pb_clk_out]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift: the scan-out muxes drive pb_data[7:0] and the reset
# synchronizers pass rst_n straight through
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Tester
set input_ports [get_ports {core_clk cb_clk pb_clk spi_sclk rst_n cb_data[*] cb_soc cb_enb_n cb_prty pb_pa spi_cs_n spi_mosi}]
set output_ports [get_ports {cb_clav pb_data[*] pb_enb_n pb_sop pb_eop pb_mod pb_clk_out spi_miso}]
set_input_transition 0.5 $input_ports
set_load 10.0 $output_ports

# Scan chains, chain i from cb_data[i] to pb_data[i]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk cb_clk pb_clk spi_sclk}
for {set i 0} {$i < 8} {incr i} {
    set clock [lindex $chain_clocks $i]
    set_input_delay -clock $clock -max 10.0 [get_ports "cb_data\[$i\]"]
    set_input_delay -clock $clock -min 0.0 [get_ports "cb_data\[$i\]"]
    set_output_delay -clock $clock -max 10.0 [get_ports "pb_data\[$i\]"]
    set_output_delay -clock $clock -min 0.0 [get_ports "pb_data\[$i\]"]
}

# Cell bus pins that carry no chain, and the capture side of the scan inputs
set cell_inputs [get_ports {cb_data[*] cb_soc cb_enb_n cb_prty}]
set_input_delay -clock cb_clk -max 10.0 -add_delay $cell_inputs
set_input_delay -clock cb_clk -min 0.0 -add_delay $cell_inputs
set_output_delay -clock cb_clk -max 10.0 [get_ports cb_clav]
set_output_delay -clock cb_clk -min 0.0 [get_ports cb_clav]

# Packet bus pins that carry no chain
set packet_outputs [get_ports {pb_data[15] pb_data[14] pb_data[13] pb_data[12] pb_data[11] pb_data[10] pb_data[9] pb_data[8] pb_enb_n pb_sop pb_eop pb_mod pb_clk_out}]
set_output_delay -clock pb_clk_out -max 10.0 $packet_outputs
set_output_delay -clock pb_clk_out -min 0.0 $packet_outputs
set_input_delay -clock pb_clk_out -max 10.0 [get_ports pb_pa]
set_input_delay -clock pb_clk_out -min 0.0 [get_ports pb_pa]

# SPI
set_input_delay -clock spi_sclk -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n stays high while the chains shift, and in test mode it reaches every
# register's reset pin directly. It is asynchronous to the tester clocks.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# No chain crosses a clock domain, and the functional crossings are the same
# as in function, so they keep their bound of one shift period.
foreach other {cb_clk pb_clk spi_sclk} {
    # Crossing into the core, bounded by one shift period
    set_max_delay -ignore_clock_latency $shift_period -from [get_clocks $other] -to [get_clocks core_clk]
    # Crossing out of the core, bounded by one shift period
    set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks $other]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
}

# The tester clocks of the cell bus, the packet bus and SPI are asynchronous
# to each other too. Their paths are the scan inputs, each timed to its own
# chain's clock and to cb_clk, where they are also cell bus pins.
set packet_clocks [get_clocks {pb_clk pb_clk_fb pb_clk_out}]
foreach {from to} [list [get_clocks cb_clk] $packet_clocks $packet_clocks [get_clocks cb_clk] \
                       [get_clocks cb_clk] [get_clocks spi_sclk] [get_clocks spi_sclk] [get_clocks cb_clk]] {
    # Between the bus clocks, bounded by one shift period
    set_max_delay -ignore_clock_latency $shift_period -from $from -to $to
    # No hold relation between asynchronous clocks
    set_false_path -hold -from $from -to $to
}
