# Timing of the final layout as the flow sees it, for one mode and one corner

source $::env(SCRIPTS_DIR)/load.tcl
set combined [open $::env(RESULTS_DIR)/6_report_$::env(KWANGO_MODE).sdc w]
foreach sdc $::env(KWANGO_MODE_SDC) {
    set part [open $sdc]
    puts $combined [read $part]
    close $part
}
close $combined
load_design 6_final.odb 6_report_$::env(KWANGO_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

puts "flow_timing $::env(KWANGO_MODE) $::env(CORNERS)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
