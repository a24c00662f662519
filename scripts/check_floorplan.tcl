# Floorplan and scan targets of a placed DEF: PLACED_DEF=FILE openroad -exit -no_init THIS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size {1024x64 1024x32 1024x16} {
    read_lef $srams/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS: $text"
}

proc pass {text} {
    puts "ok: $text"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Core outline: 1.4 to 1, long side north-south
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {$aspect < 1.38 || $aspect > 1.42} {
    miss [format "core %.2f x %.2f um has aspect %.3f, not 1.4 north-south" $core_width $core_height $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Utilization: 53% at the start, counting each scan flop as the flop it
# replaced, and macros in
set db [ord::get_db]
set cell_area 0.0
set start_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[regsub {^sg13g2_sdf} $name {sg13g2_df} plain]} {
            set twin [$db findMaster $plain]
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
        set start_area [expr {$start_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set start_use [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set placed_use [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($start_use - 53.0) > 2.0} {
    miss [format "starting utilization %.1f%%, target 53%% (cells %.0f um2, macros %.0f um2)" \
        $start_use $start_area $macro_area]
} else {
    pass [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2); %.1f%% with scan flops" \
        $start_use $start_area $macro_area $placed_use]
}

# Pads: sides, counts and order
set die [$block getDieArea]
proc pad_side {inst} {
    set die [[ord::get_db_block] getDieArea]
    set box [$inst getBBox]
    set gaps [list \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}
proc along_edge {inst} {
    set box [$inst getBBox]
    if {[pad_side $inst] in {north south}} {
        return [$box xMin]
    }
    return [$box yMin]
}

array set pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set label $master
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set label [$bterm getName]
            }
        }
    }
    lappend pads([pad_side $inst]) [list [along_edge $inst] $label]
}

set expected_signals {
    north {core_clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso}
    south {cb_clk test_mode scan_en pb_clk pb_clk_out}
    west {cb_clav cb_data* cb_soc cb_enb_n cb_prty}
    east {pb_data* pb_enb_n pb_sop pb_eop pb_mod pb_pa}
}
set expected_supply_pairs {north {1 2} south {2 2} west {3 2} east {4 2}}
set expected_count {north 12 south 13 west 30 east 33}
set total 0
foreach side {north south west east} {
    set order {}
    foreach item [lsort -integer -index 0 $pads($side)] {
        lappend order [lindex $item 1]
    }
    incr total [llength $order]
    if {[llength $order] != [dict get $expected_count $side]} {
        miss "$side edge holds [llength $order] pads, not [dict get $expected_count $side]"
    }
    lassign [dict get $expected_supply_pairs $side] io_pairs core_pairs
    foreach {master wanted} [list sg13g2_IOPadIOVdd $io_pairs sg13g2_IOPadIOVss $io_pairs \
                                 sg13g2_IOPadVdd $core_pairs sg13g2_IOPadVss $core_pairs] {
        set found [llength [lsearch -all -exact $order $master]]
        if {$found != $wanted} {
            miss "$side edge holds $found $master pads, not $wanted"
        }
    }
    foreach name $order {
        if {[string match sg13g2_IOPad* $name]} {
            continue
        }
        set home ""
        dict for {edge patterns} $expected_signals {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set home $edge
                }
            }
        }
        if {$home ne $side} {
            miss "$name is on the $side edge, not the ${home} edge"
        }
    }
    set signals [lsearch -all -inline -not -glob $order sg13g2_IOPad*]
    set ends($side) [list [lindex $signals 0] [lindex $signals end]]
}
if {$total != 88} {
    miss "the ring holds $total pads, not 88"
}
foreach {side end name} {north 0 core_clk south 0 cb_clk south 1 pb_clk_out west 0 cb_clav} {
    if {[lindex $ends($side) $end] ne $name} {
        miss "$name is not at the [expr {$end ? {east or north} : {west or south}}] end of the $side edge"
    }
}
pass "pad ring checked: $total pads"

# Macros: row, orientation, pin edge, legality
set macro_table {
    *u_payload?u_bank0?u_macro MX up
    *u_payload?u_bank1?u_macro MX up
    *u_payload?u_bank2?u_macro R0 down
    *u_payload?u_bank3?u_macro R0 down
    *u_payload?u_bank4?u_macro MX up
    *u_payload?u_bank5?u_macro MX up
    *u_regs?u_map?u_macro MX up
    *u_buffer?u_link?u_macro MX up
    *u_reassembly?u_ctx0?u_macro R0 down
    *u_reassembly?u_ctx1?u_macro R0 down
}
set halo [expr {10 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    miss "[llength $macros] macros, not 10"
}
foreach {pattern orientation facing} $macro_table {
    set inst ""
    foreach candidate $macros {
        if {[string match $pattern [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        miss "no macro matches $pattern"
        continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
        miss "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    set clock_pin [[$inst findITerm A_CLK] getBBox]
    set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
    set pins [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? "up" : "down"}]
    if {$pins ne $facing} {
        miss "$name has its pins $pins, not $facing"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        miss "$name is off the 5 nm manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
pass "macros checked: [llength $macros]"

# Keep-outs: a hard blockage over each macro and its 10 um halo, and no
# cell inside it
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend blockages [$blockage getBBox]
    }
}
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach b $blockages {
        if {[$b xMin] <= $x1 && [$b yMin] <= $y1 && [$b xMax] >= $x2 && [$b yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no blockage covers [$inst getName] and its 10 um halo"
    }
    set keep_out([$inst getName]) [list $x1 $y1 $x2 $y2]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name area} [array get keep_out] {
        lassign $area x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr intruders
            if {$intruders <= 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    miss "$intruders cells in all lie in macro keep-outs"
}
pass "keep-outs checked"

# Supplies: every cell and macro on VDD and VSS, and the grid whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || $result == 0} {
        miss "check_power_grid fails on $net: $result"
    }
}
pass "supplies checked"

# TopMetal2: lines wider than 5 um keep 5 um to a neighbour that runs
# beside them for more than 50 um (rule TM2.bR)
set tm2 {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lappend tm2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
        }
    }
}
set wide [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set tm2_misses 0
for {set i 0} {$i < [llength $tm2]} {incr i} {
    lassign [lindex $tm2 $i] ax1 ay1 ax2 ay2 anet
    for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
        lassign [lindex $tm2 $j] bx1 by1 bx2 by2 bnet
        set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
        set b_width [expr {min($bx2 - $bx1, $by2 - $by1)}]
        if {$a_width <= $wide && $b_width <= $wide} {
            continue
        }
        set x_gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set y_gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$x_gap > 0 && $y_gap < 0} {
            set gap $x_gap
            set parallel [expr {-$y_gap}]
        } elseif {$y_gap > 0 && $x_gap < 0} {
            set gap $y_gap
            set parallel [expr {-$x_gap}]
        } else {
            continue
        }
        if {$gap < $wide && $parallel > $run} {
            incr tm2_misses
            if {$tm2_misses <= 5} {
                miss [format "TopMetal2 %s and %s are %.2f um apart over %.1f um" $anet $bnet [um $gap] [um $parallel]]
            }
        }
    }
}
pass "TopMetal2 spacing checked over [llength $tm2] shapes"

# Routing layers: the flow's settings, and no signal wire above TopMetal1
set config [read [open [file join [file dirname [info script]] .. flow config.mk]]]
foreach {variable wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1} {
    if {![regexp -line "^export $variable = (\\S+)" $config -> value] || $value ne $wanted} {
        miss "flow setting $variable is not $wanted"
    }
}
set layers [read [open [file join [file dirname [info script]] .. flow route_layers.tcl]]]
if {![regexp -line {^set_routing_layers -signal Metal2-TopMetal1 } $layers]} {
    miss "the router's signal layers are not Metal2 to TopMetal1"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                miss "signal net [$net getName] has wire on TopMetal2"
                break
            }
        }
    }
}
pass "routing layers checked"

# Scan chains: traced from each scan input through the SCD pins
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_IOPadInOut* $master]} {
            return pb_clk_fb
        } elseif {[string match sg13g2_IOPad* $master]} {
            return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc pad_net {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return NULL
}

# The next scan flop, or the scan-out mux, on a net, through the buffers
# and inverter pairs that repair put in. An odd number of inverters on the
# way is a miss.
proc next_on_chain {net chain {inverted 0}} {
    set next ""
    set end ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match "*u_scan_out_mux$chain" [$inst getName]]} {
            if {$inverted} {
                miss "chain $chain reaches [$inst getName] inverted"
            }
            if {$pin eq "SCD"} {
                set next $inst
            } else {
                set end [$inst getName]
            }
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* $master]} {
            lappend ::lockups($chain) [$inst getName]
            lassign [next_on_chain [[$inst findITerm Q] getNet] $chain $inverted] further further_end
            if {$further ne ""} {
                set next $further
            }
            if {$further_end ne ""} {
                set end $further_end
            }
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
            lassign [next_on_chain [[$inst findITerm $output] getNet] $chain $flip] further further_end
            if {$further ne ""} {
                set next $further
            }
            if {$further_end ne ""} {
                set end $further_end
            }
        }
    }
    list $next $end
}

set all_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr all_flops
    } elseif {[string match sg13g2_df* $master]} {
        miss "[$inst getName] is a plain flop ($master)"
    }
}
set chain_domains {core_clk core_clk core_clk core_clk core_clk cb_clk pb_clk spi_sclk}
set stitched 0
for {set i 0} {$i < 8} {incr i} {
    set net [pad_net "cb_data\[$i\]" p2c]
    set chain {}
    set end ""
    while {$net ne "NULL"} {
        lassign [next_on_chain $net $i] next end
        if {$next eq "" || [llength $chain] > $all_flops} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    if {$end eq ""} {
        miss "chain $i does not end on u_scan_out_mux$i"
    }
    set wanted [lindex $chain_domains $i]
    set domains {}
    foreach inst $chain {
        set domain [clock_root $inst]
        if {$domain eq "pb_clk_fb" && $wanted eq "pb_clk"} {
            set domain pb_clk
        }
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    if {$domains ne [list $wanted]} {
        miss "chain $i runs on [join $domains {, }], not $wanted alone"
    }
    set last [lindex $chain end]
    if {$last ne "" && [regexp {\.(meta|stage1)\$} [$last getName]]} {
        miss "chain $i ends on a synchronizer's first stage, [$last getName]"
    }
    # The fed-back clock lags pb_clk by about half a period, so its flops
    # lead the chain: a pb_clk flop after them holds, one before them would not.
    if {$wanted eq "pb_clk"} {
        set seen_plain 0
        set seen_feedback 0
        foreach inst $chain {
            set feedback [expr {[clock_root $inst] eq "pb_clk_fb"}]
            if {$seen_plain && $feedback} {
                miss "chain $i has pb_clk_fb flops after pb_clk flops"
                break
            }
            set seen_plain [expr {$seen_plain || !$feedback}]
            set seen_feedback [expr {$seen_feedback || $feedback}]
        }
        if {!$seen_feedback} {
            miss "chain $i does not start on the pb_clk_fb flops"
        }
        if {![info exists ::lockups($i)]} {
            miss "chain $i reaches the pb_clk_fb flops through no lockup latch"
        }
    }
    incr stitched [llength $chain]
    puts "chain $i: [llength $chain] flops on [join $domains {, }]"
}
if {$stitched != $all_flops} {
    miss "$stitched of $all_flops scan flops lie on the chains"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
