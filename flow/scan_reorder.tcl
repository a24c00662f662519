# Scan chains put in the order of the clock tree's leaves, before hold repair

source [file join [file dirname [info script]] pads.tcl]
set block [ord::get_db_block]

proc ::reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::reorder_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Scan inputs and scan-out mux pins behind a net, past buffers and
# inverter pairs
proc ::scan_sinks {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {!$inverted && ([[$iterm getMTerm] getName] eq "SCD" || [string match *u_scan_out_mux* [$inst getName]])} {
                lappend found $iterm
            } elseif {[string match sg13g2_dllrq_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                # The lockup latch ahead of the packet bus chain stays where it is
                set out [$inst findITerm Q]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet] $inverted
                }
            } elseif {[reorder_repeater $inst]} {
                set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet] [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ^ $inverted}]
                }
            }
        }
    }
    return $found
}
proc ::scan_inputs {net} {
    set inputs {}
    foreach iterm [scan_sinks $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Clock root and leaf of a flop: the port at the top of its clock, and the
# cell that drives its clock pin
proc ::clock_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {$net ne "NULL"} {
        set driver [reorder_driver $net]
        if {$driver eq "NULL"} {
            return [list [[lindex [$net getBTerms] 0] getName] $path]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        lappend path $cell
        switch -glob $master {
            sg13g2_IOPadInOut* {
                return [list pb_clk_fb $path]
            }
            sg13g2_IOPad* {
                return [list [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName] $path]
            }
            sg13g2_slgcp_* {
                set net [[$cell findITerm CLK] getNet]
            }
            default {
                if {![reorder_repeater $cell]} {
                    utl::error FLW 421 "scan reorder: clock of [$inst getName] comes from [$cell getName] ($master)"
                }
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    utl::error FLW 422 "scan reorder: [$inst getName] has no clock"
}

# Chains as stitched
proc ::trace_chain {index} {
    set head [core_net_of_input "cb_data\[$index\]"]
    set inputs [scan_inputs $head]
    if {[llength $inputs] != 1} {
        utl::error FLW 423 "scan reorder: cb_data\[$index\] reaches [llength $inputs] scan inputs"
    }
    set head [[lindex $inputs 0] getNet]
    set flops {}
    set seen [dict create]
    while {[llength $inputs] == 1} {
        set flop [[lindex $inputs 0] getInst]
        if {[dict exists $seen $flop]} {
            utl::error FLW 424 "scan reorder: chain $index loops at [$flop getName]"
        }
        dict set seen $flop 1
        lappend flops $flop
        set inputs [scan_inputs [[$flop findITerm Q] getNet]]
    }
    if {[llength $inputs] > 1} {
        utl::error FLW 425 "scan reorder: [[lindex $flops end] getName] feeds [llength $inputs] scan inputs"
    }
    set mux_pin NULL
    foreach iterm [scan_sinks [[[lindex $flops end] findITerm Q] getNet]] {
        if {[string match *u_scan_out_mux$index [[$iterm getInst] getName]]
            && [[$iterm getMTerm] getName] eq $::scan_out_pin($index)} {
            set mux_pin $iterm
        }
    }
    if {$mux_pin eq "NULL"} {
        utl::error FLW 426 "scan reorder: chain $index ends at [[lindex $flops end] getName], not at its scan-out mux"
    }
    list $head $flops $mux_pin
}

proc ::unit_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage stays right before its second stage
proc ::chain_units {flops} {
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        set next [lindex $flops [expr {$i + 1}]]
        if {[regexp {\.(meta|stage1)\$} [$flop getName]] && $next ne ""
            && [[$next findITerm D] getNet] eq [[$flop findITerm Q] getNet]} {
            lappend units [list $flop $next]
            incr i
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# New order of one run of units on one clock: the leaf nearest to the
# last unit first, and within a leaf the nearest unit next
proc ::unit_distance {position inst} {
    lassign [unit_centre $inst] x y
    expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}
}
proc ::nearest_unit {position units} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $units]} {incr i} {
        set distance [unit_distance $position [lindex $units $i 0]]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    list $best $best_distance
}
proc ::leaf_order {units} {
    set by_leaf [dict create]
    foreach unit $units {
        set leaf [lindex [clock_path [lindex $unit end]] 1 0]
        dict lappend by_leaf $leaf $unit
    }
    set ordered {}
    set position [unit_centre [lindex $units 0 0]]
    while {[dict size $by_leaf]} {
        set best_leaf ""
        set best_distance Inf
        dict for {leaf members} $by_leaf {
            set distance [lindex [nearest_unit $position $members] 1]
            if {$distance < $best_distance} {
                set best_leaf $leaf
                set best_distance $distance
            }
        }
        set left [dict get $by_leaf $best_leaf]
        dict unset by_leaf $best_leaf
        while {[llength $left]} {
            set best [lindex [nearest_unit $position $left] 0]
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered {*}$unit
            set position [unit_centre [lindex $unit end]]
        }
    }
    return $ordered
}

# Where a flop's output can be taken: its Q net and the nets of the repair
# tree on it, past buffers and inverter pairs. The next scan input goes on
# the one nearest to it that still has room under the fanout limit, so
# that no tree is buffered again for it.
set ::fanout_limit 8
proc ::repair_cell {inst} {
    expr {[reorder_repeater $inst] && [regexp {^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$} [$inst getName]]}
}
proc ::load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc ::scan_tap {flop next} {
    set position [unit_centre $next]
    set q_net [[$flop findITerm Q] getNet]
    set best $q_net
    set best_distance Inf
    set nets [list $q_net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        set driver [reorder_driver $net]
        if {!$inverted && [load_count $net] < $::fanout_limit} {
            set distance [unit_distance $position [$driver getInst]]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [repair_cell $inst]} {
                set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet] [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ^ $inverted}]
                }
            }
        }
    }
    return $best
}

proc ::chain_length {head flops} {
    set length 0
    set from [reorder_driver $head]
    foreach flop $flops {
        if {$from ne "NULL"} {
            lassign [unit_centre [$from getInst]] x0 y0
            lassign [unit_centre $flop] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set from [$flop findITerm Q]
    }
    expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The scan-out mux pin of each chain, as the stitching recorded it
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) \d+ \S+ -> \S+/(\S+)$} $line -> index pin]} {
        set ::scan_out_pin($index) $pin
    }
}
close $channel

# Reorder and stitch again
# A domain's flops keep their place in the chain as one run, so the
# pb_clk_fb flops still lead the packet bus chain.
set report [open $::env(RESULTS_DIR)/scan_chains.txt.new w]
set touched {}
for {set index 0} {$index < 8} {incr index} {
    lassign [trace_chain $index] head flops mux_pin
    set runs {}
    set run {}
    set run_root ""
    foreach unit [chain_units $flops] {
        set root [lindex [clock_path [lindex $unit end]] 0]
        if {$root ne $run_root && [llength $run]} {
            lappend runs $run
            set run {}
        }
        set run_root $root
        lappend run $unit
    }
    lappend runs $run
    set ordered {}
    foreach run $runs {
        lappend ordered {*}[leaf_order $run]
    }

    set scan_ins [lmap flop $ordered {$flop findITerm SCD}]
    lappend scan_ins $mux_pin
    foreach scan_in $scan_ins {
        lappend touched [[$scan_in getNet] getName]
        $scan_in disconnect
    }
    [lindex $scan_ins 0] connect $head
    for {set i 1} {$i < [llength $scan_ins]} {incr i} {
        set scan_in [lindex $scan_ins $i]
        $scan_in connect [scan_tap [lindex $ordered [expr {$i - 1}]] [$scan_in getInst]]
    }

    lassign [trace_chain $index] - traced -
    if {$traced ne $ordered} {
        utl::error FLW 427 "scan reorder: chain $index does not trace back as reordered"
    }
    set mux [$mux_pin getInst]
    puts $report "chain $index [llength $ordered] cb_data\[$index\] -> [$mux getName]/[[$mux_pin getMTerm] getName]"
    foreach flop $ordered {
        puts $report "  [$flop getName]"
    }
    utl::info FLW 428 [format "scan reorder: chain %d of %d flops in %d runs, %.0f um between flops, %.0f um before" \
        $index [llength $ordered] [llength $runs] [chain_length $head $ordered] [chain_length $head $flops]]
}
close $report
file rename -force $::env(RESULTS_DIR)/scan_chains.txt.new $::env(RESULTS_DIR)/scan_chains.txt

# Repair buffers that fed only scan inputs now drive nothing
set removed 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [reorder_driver $net]
        if {$driver eq "NULL" || ![repair_cell [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
utl::info FLW 429 "scan reorder: $removed repair buffers left without loads removed"
