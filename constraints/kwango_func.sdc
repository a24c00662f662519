# Kwango-SAR functional mode

# Clocks
create_clock -name core_clk -period 9.434 [get_ports core_clk]
create_clock -name cb_clk -period 10.0 [get_ports cb_clk]
create_clock -name pb_clk -period 10.0 [get_ports pb_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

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

# Function only: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
# Function only: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Board
set input_ports [get_ports {core_clk cb_clk pb_clk spi_sclk rst_n cb_data[*] cb_soc cb_enb_n cb_prty pb_pa spi_cs_n spi_mosi}]
set output_ports [get_ports {cb_clav pb_data[*] pb_enb_n pb_sop pb_eop pb_mod pb_clk_out spi_miso}]
set_input_transition 0.5 $input_ports
set_load 10.0 $output_ports

# Cell bus, timed at the pins to the forwarded cb_clk
set cell_inputs [get_ports {cb_data[*] cb_soc cb_enb_n cb_prty}]
set_input_delay -clock cb_clk -max 4.0 $cell_inputs
set_input_delay -clock cb_clk -min 1.0 $cell_inputs
set_output_delay -clock cb_clk -max 5.0 [get_ports cb_clav]
set_output_delay -clock cb_clk -min 0.0 [get_ports cb_clav]

# Packet bus, timed at the pins to pb_clk_out
set packet_outputs [get_ports {pb_data[*] pb_enb_n pb_sop pb_eop pb_mod pb_clk_out}]
set_output_delay -clock pb_clk_out -max 5.0 $packet_outputs
set_output_delay -clock pb_clk_out -min 0.0 $packet_outputs
set_input_delay -clock pb_clk_out -max 4.5 [get_ports pb_pa]
set_input_delay -clock pb_clk_out -min 0.0 [get_ports pb_pa]

# SPI, 45% of the SCLK period outside the chip each way
set spi_period 50.0
set_input_delay -clock spi_sclk -max [expr {0.45 * $spi_period}] [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max [expr {0.45 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# spi_cs_n enables the spi_miso pad without a register. The master first
# samples spi_miso at the 17th rising edge after spi_cs_n falls (command and
# turnaround bits read as 0), so the enable gets two SCLK periods.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold of the enable stays at the launching edge
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous to every clock and enters each domain through its
# reset synchronizer, or through the SPI command register that it clears
# alone. The bound keeps its wire to the far corners short.
set_max_delay -ignore_clock_latency 9.434 -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The core clock is asynchronous to the cell bus, the packet bus and SPI.
# Every crossing goes through the two FIFOs (Gray pointers and words held
# until their pointer passes), the SPI toggle handshake, sync_2ff levels or
# quasi-static configuration. One core period bounds the skew between the
# bits of a pointer or a held word, and hold has no meaning across them.
foreach other {cb_clk pb_clk spi_sclk} {
    # Crossing into the core, bounded by one core period
    set_max_delay -ignore_clock_latency 9.434 -from [get_clocks $other] -to [get_clocks core_clk]
    # Crossing out of the core, bounded by one core period
    set_max_delay -ignore_clock_latency 9.434 -from [get_clocks core_clk] -to [get_clocks $other]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
}
# The cell bus pins reach core_clk registers only as the scan inputs of
# chains 0 to 4, whose shift-mode hold delay would not fit in one core period
# behind the cell bus budget. They carry nothing in function, so two core
# periods bound them.
set_max_delay -ignore_clock_latency 18.868 -from [get_ports {cb_data[*]}] -to [get_clocks core_clk]

# The cell bus, the packet bus and SPI are asynchronous to each other as
# well. Their only paths are the scan inputs shared with cell bus pins
# (cb_data[6] into the packet bus chain, cb_data[7] into the SPI chain),
# which carry nothing in function, so one bus period bounds them.
set packet_clocks [get_clocks {pb_clk pb_clk_fb pb_clk_out}]
# Cell bus into the packet bus, bounded by one bus period
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks cb_clk] -to $packet_clocks
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cb_clk] -to $packet_clocks
# Cell bus into SPI, bounded by one bus period
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks cb_clk] -to [get_clocks spi_sclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cb_clk] -to [get_clocks spi_sclk]
