# Liberty model of the whole chip at one corner, from the final layout

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)

# Views of the corner
# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output delays.
set corner_views {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
    puts "timing_model: unknown corner $corner"
    exit 1
}
lassign [dict get $corner_views $corner] cells pads srams
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
read_liberty $project/views/bondpad_70x70.lib
foreach size {1024x64 1024x32 1024x16} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
read_def $::env(DEF)

# Constraints without driving cells
# A driving cell names the slow library, and the model would count its
# delay into every input arc at every corner.
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(WORK)/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
read_sdc $model_sdc

# Forwarded packet bus clock
# With pb_clk_fb kept, the model writer leaves out the clock's way out and
# back through the pb_clk_out pad, and the pb_pa checks come out 5 ns off.
# Both generated clocks are deleted, so pb_clk reaches pb_clk_out through
# the pads as a plain arc and pb_pa has no check in the model.
delete_generated_clock [get_clocks {pb_clk_out pb_clk_fb}]
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
write_timing_model -library_name kwango_$corner -cell_name kwango $::env(LIB)

# Supply voltages
# The model comes out with the core voltage on every supply, so IOVDD is
# given the pad library's own value.
set channel [open $platform/lib/$pads.lib]
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $channel] -> io_volts]} {
    puts "timing_model: no iovdd voltage in $pads.lib"
    exit 1
}
close $channel
set channel [open $::env(LIB)]
set model [read $channel]
close $channel
regsub {voltage_map\("IOVDD", [0-9.]+\)} $model "voltage_map(\"IOVDD\", $io_volts)" model
set channel [open $::env(LIB) w]
puts -nonewline $channel $model
close $channel
