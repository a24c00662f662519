# Hold repair in scan shift, after the clock tree
#
# The function-mode repair cannot see the shift budgets, where the tester's
# scan and cell bus inputs may change right at the clock edge while the
# registers see the edge 1.4 to 1.7 ns later. This session reads the shift
# constraints alone and adds hold delay where they ask for it.

source $::env(SCRIPTS_DIR)/load.tcl
set combined [open $::env(RESULTS_DIR)/4_2_shift.sdc w]
foreach sdc $::env(KWANGO_SHIFT_SDC) {
    set part [open $sdc]
    puts $combined [read $part]
    close $part
}
close $combined
load_design 4_cts.odb 4_2_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift hold before repair"
report_worst_slack -min -digits 3
report_tns -digits 3

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# Hold between registers in shift is the same as in the function-mode
# repair, which leaves scan_en free, so only the paths from the ports are
# repaired here, with room for what routing adds to the clock trees
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose

# The later repairs in function mode rebuffer nets and would take these
# delay cells out again, so they are held
set held 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "shift hold: $held new cells held"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "shift hold after repair"
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
