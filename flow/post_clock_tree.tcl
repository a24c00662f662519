# After the clock tree: constraints with the tree, timing repair, legal places

# Constraints again
# Port budgets follow the built tree, and the flow's SDC path is gone by
# now, so the project's own files are read.
set ::clock_tree_built 1
foreach sdc $::env(KWANGO_SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Clocks left without a tree
# A pad that drives register clock pins directly gets one buffer, so that no
# clock pin hangs on a pad wire.
set block [ord::get_db_block]
foreach pad [$block getInsts] {
    if {![string match sg13g2_IOPad*In* [[$pad getMaster] getName]]} {
        continue
    }
    set pad_pin [$pad findITerm p2c]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    set net [$pad_pin getNet]
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK"} {
            set name [string map {. _} [$pad getName]]
            insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell sg13g2_buf_4 \
                -buffer_name ${name}_clock -net_name ${name}_clock
            utl::info FLW 511 "clock tree: one buffer behind [$pad getName]"
            break
        }
    }
}

# Cell-available register
# cb_clav has 5.0 ns outside the chip and a 30 mA pad of about 4.1 ns, so
# its register is clocked straight from the cb_clk pad, ahead of the tree.
proc ::pad_of_port {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 512 "clock tree: no pad on $port"
}
set net [[[pad_of_port cb_clav] findITerm c2p] getNet]
while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 513 "clock tree: no register found behind cb_clav"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        utl::error FLW 514 "clock tree: cb_clav is driven through $master"
    }
    set net [[$driver findITerm A] getNet]
}
set clock_pin [$driver findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[pad_of_port cb_clk] findITerm p2c] getNet]
utl::info FLW 515 "clock tree: [$driver getName] clocked from the cb_clk pad"

source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
