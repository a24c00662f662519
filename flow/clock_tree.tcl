# Clock tree: the core clock trunk, SRAM branches and the tree builder's nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set branch_cell sg13g2_buf_4

proc ::clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::clock_pad_net {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [[$pad findITerm p2c] getNet]
        }
    }
    utl::error FLW 501 "clock tree: no input pad on $port"
}

proc ::micron_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc ::flop_clock_pin {inst} {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return NULL
}

# Core clock trunk
# The pad sits at the northwest corner. The trunk runs south along the west
# strip to the height of the middle band's centre, then east to the centre,
# where the balanced tree starts. No sink hangs on the trunk, so flops near
# the pad get the same tree depth as those in the far southeast corner.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_west 1e9
set row_east -1e9
set band_south -1e9
set band_north 1e9
foreach inst $macros {
    lassign [micron_box $inst] x0 y0 x1 y1
    set row_west [expr {min($row_west, $x0)}]
    set row_east [expr {max($row_east, $x1)}]
    if {[string match *u_payload?u_bank* [$inst getName]]} {
        set band_south [expr {max($band_south, $y1)}]
    } else {
        set band_north [expr {min($band_north, $y0)}]
    }
}
set centre_x [expr {($row_west + $row_east) / 2.0}]
set centre_y [expr {($band_south + $band_north) / 2.0}]

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set pad_pin [clock_driver [clock_pad_net core_clk]]
set strip_x [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2.0 / $dbu}]
if {$strip_x > $row_west - 20.0} {
    set strip_x [expr {($core_west + $row_west) / 2.0 - 10.0}]
}

# Stations at most trunk_step apart; each gets one buffer
set trunk_step 1200.0
set corners [list [list $strip_x [expr {$core_north - 15.0}]] [list $strip_x $centre_y] [list $centre_x $centre_y]]
set stations [list [lindex $corners 0]]
foreach {from to} [list [lindex $corners 0] [lindex $corners 1] [lindex $corners 1] [lindex $corners 2]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set i 1} {$i <= $steps} {incr i} {
        lappend stations [list [expr {$x0 + ($x1 - $x0) * $i / $steps}] [expr {$y0 + ($y1 - $y0) * $i / $steps}]]
    }
}

set trunk_net [clock_pad_net core_clk]
set trunk_cells {}
set index 0
foreach station $stations {
    set buffer [sta::sta_to_db_inst [insert_buffer -net [sta::db_net_to_sta $trunk_net] -buffer_cell $trunk_cell \
        -location $station -buffer_name clk_trunk_$index -net_name clk_trunk_$index]]
    lappend trunk_cells $buffer
    set trunk_net [[$buffer findITerm X] getNet]
    incr index
}

# The trunk is held as built. The net behind its last buffer is the root of
# the balanced tree and stays free for the builder.
foreach inst $trunk_cells {
    set_dont_touch [sta::db_inst_to_sta $inst]
    set_dont_touch [sta::db_net_to_sta [[$inst findITerm A] getNet]]
}
utl::info FLW 502 [format "clock tree: core trunk of %d buffers to %.1f %.1f" [llength $trunk_cells] $centre_x $centre_y]

# SRAM branches
# Each SRAM read is captured by registers at its pins. The macro's clock pin
# and the capture registers' clock gate (or a buffer for capture registers
# without a gate) hang on one branch buffer near the pins, so the macro is
# clocked ahead of its capture registers by the gate and the tree below it.
# That adds read slack and lowers the hold that the macro's inputs need.
proc ::capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[flop_clock_pin $inst] ne "NULL"} {
                    lappend flops $inst
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
    }
    lsort -unique $flops
}

set held {}
foreach macro $macros {
    set macro_clock [$macro findITerm A_CLK]
    set root_net [$macro_clock getNet]
    set loads [list $macro_clock]
    set ungated {}
    foreach flop [capture_flops $macro] {
        set clock_net [[flop_clock_pin $flop] getNet]
        if {$clock_net eq $root_net} {
            lappend ungated [flop_clock_pin $flop]
            continue
        }
        set gate [[clock_driver $clock_net] getInst]
        if {[[$gate findITerm CLK] getNet] eq $root_net} {
            lappend loads [$gate findITerm CLK]
        }
    }
    set loads [lsort -unique $loads]
    lassign [micron_box $macro] x0 y0 x1 y1
    set pin_box [$macro_clock getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {abs([$pin_box yMin] / double($dbu) - $y0) < 1.0 ? $y0 - 15.0 : $y1 + 15.0}]
    set name [string map {. _} [$macro getName]]
    if {[llength $ungated]} {
        set capture_inst [sta::sta_to_db_inst [insert_buffer -load_pins [lmap pin $ungated {sta::db_to_sta_pin $pin}] \
            -buffer_cell $branch_cell -location [list $pin_x $pin_y] \
            -buffer_name ${name}_capture -net_name ${name}_capture]]
        lappend held $capture_inst
        lappend loads [$capture_inst findITerm A]
    }
    set branch_inst [sta::sta_to_db_inst [insert_buffer -load_pins [lmap pin $loads {sta::db_to_sta_pin $pin}] \
        -buffer_cell $branch_cell -location [list $pin_x $pin_y] \
        -buffer_name ${name}_branch -net_name ${name}_branch]]
    lappend held $branch_inst
    utl::info FLW 503 "clock tree: [$macro getName] on its own branch with [expr {[llength $loads] - 1}] capture clock loads"
}

foreach inst $held {
    set_dont_touch [sta::db_inst_to_sta $inst]
}

# Legal places for the new cells, then the trunk stays where it is
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Tree builder settings
# The builder grows every tree from its clock's pad, through the clock gates,
# and balances gated and free branches together. It stops at the trunk and
# the SRAM branches, which are held as built, and counts the delay behind
# them.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
