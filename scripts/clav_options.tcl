# cb_clav output path at the slow corner on a routed DEF, with the flop and
# its pad driver changed in place: DEF=FILE SPEF=FILE openroad -exit -no_init THIS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {1024x64 1024x32 1024x16}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size $srams {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size $srams {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_def $::env(DEF)
read_sdc [file join [file dirname [info script]] .. constraints kwango_func.sdc]
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc clav {title} {
    set path [find_timing_paths -to [get_ports cb_clav] -path_delay max]
    puts [format "%-40s slack %.3f ns" $title [get_property $path slack]]
    report_checks -to [get_ports cb_clav] -fields {cap slew} -digits 3
}

set flop [get_cells {u_core.u_ingress.cb_clav$_DFF_PN0_}]
set pad_pin [get_pins u_pad_cb_clav/c2p]
set flop_net [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
set pad_net [get_nets -of_objects $pad_pin]

clav "as routed"

# stronger flop of the same footprint
replace_cell $flop sg13g2_sdfrbpq_2
clav "flop sg13g2_sdfrbpq_2"

# pad straight from the flop, the two inverters left on the scan load only
disconnect_pin $pad_net $pad_pin
connect_pin $flop_net $pad_pin
clav "sg13g2_sdfrbpq_2 straight into the pad"

replace_cell $flop sg13g2_sdfrbpq_1
clav "sg13g2_sdfrbpq_1 straight into the pad"
