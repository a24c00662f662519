# Scan chains, stitched by location after the first global placement

source [file join [file dirname [info script]] pads.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global placement without I/Os is skipped where every pin is already
# placed, which the pad ring does. Stitching by location needs real places.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domain of a flop: the port at the root of its clock net, through
# buffers and clock gates. The pb_clk_out pad feeds pb_clk back into the core,
# and the flops on that copy form a group of their own.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadInOut* {
                return pb_clk_fb
            }
            sg13g2_IOPad* {
                return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
            }
            sg13g2_slgcp_* {
                set net [[$cell findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$cell findITerm A] getNet]
            }
            default {
                utl::error FLW 401 "scan: clock of [$inst getName] comes from [$cell getName] ($master)"
            }
        }
    }
    utl::error FLW 402 "scan: [$inst getName] has no clock"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage feeds only the D pin of its second stage.
# It is stitched right before that stage, so its Q reaches no other flop
# and no chain ends on it.
proc second_stage {inst} {
    if {![regexp {\.(meta|stage1)\$} [$inst getName]]} {
        return NULL
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        return [[lindex $loads 0] getInst]
    }
    return NULL
}

# Flops by domain
array set flops {}
array set first_stage {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set second [second_stage $inst]
    if {$second ne "NULL"} {
        set first_stage([$second getName]) $inst
        continue
    }
    lappend flops([clock_domain $inst]) $inst
}

# Serpentine order: vertical stripes from west to east, up one and down the
# next
proc serpentine {insts stripe_width} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set stripe [expr {$x / $stripe_width}]
        set along [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc with_first_stages {insts} {
    upvar 1 first_stage first_stage
    set out {}
    foreach inst $insts {
        if {[info exists first_stage([$inst getName])]} {
            lappend out $first_stage([$inst getName])
        }
        lappend out $inst
    }
    return $out
}

set stripe_width [expr {int(100 * $dbu)}]
foreach domain {core_clk cb_clk pb_clk pb_clk_fb spi_sclk} {
    if {![info exists flops($domain)]} {
        utl::error FLW 403 "scan: no flops on $domain"
    }
    set ordered($domain) [with_first_stages [serpentine $flops($domain) $stripe_width]]
}

# Chains never cross a clock domain: five are cut from the core_clk
# sequence, then one for each other domain. Chain i starts on the core-side
# net of cb_data[i] and ends on the scan side of u_core.u_scan_out_mux<i>.
# A cut never falls between a synchronizer's two stages.
set first_stages {}
foreach {second first} [array get first_stage] {
    lappend first_stages [$first getName]
}
set core_count [llength $ordered(core_clk)]
set chains {}
set from 0
for {set i 1} {$i <= 5} {incr i} {
    set to [expr {$i == 5 ? $core_count - 1 : $i * $core_count / 5 - 1}]
    while {[[lindex $ordered(core_clk) $to] getName] in $first_stages} {
        incr to
    }
    lappend chains [lrange $ordered(core_clk) $from $to]
    set from [expr {$to + 1}]
}
lappend chains $ordered(cb_clk)
lappend chains [concat $ordered(pb_clk_fb) $ordered(pb_clk)]
lappend chains $ordered(spi_sclk)

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The scan side of an output mux is the data pin tied to a constant in RTL
proc scan_side_pin {mux} {
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    utl::error FLW 404 "scan: [$mux getName] has no data pin tied to a constant"
}

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 405 "scan: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Lockup latch ahead of the packet bus chain
# The pb_clk_fb flops are clocked after the pb_clk_out pad's round trip,
# several ns after every pb_clk flop and after the tester's scan input, so
# no chain order gives them hold in shift. A latch that is open while pb_clk
# is low passes each bit half a shift period after the edge that launched it.
proc lockup_latch {name data_net clock_net near} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    foreach inst [list $latch $tie] {
        $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
        $inst setPlacementStatus PLACED
    }
    set reset_net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $reset_net
    [$latch findITerm RESET_B] connect $reset_net
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

# Scan input branch
# Each chain's scan input leaves its cell bus pin through a buffer of its
# own, so that the shift-mode hold delay of the chain's head, which is
# clocked up to 3.8 ns after the pin, lies on that branch alone and not on
# the cell bus input's functional path.
proc scan_in_branch {index pad_net near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_in_buffer_$index]
    $buffer setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pad_net
    set branch [odb::dbNet_create $block scan_in_$index]
    [$buffer findITerm X] connect $branch
    lappend ::scan_in_buffers $buffer
    return $branch
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < 8} {incr i} {
    set chain [lindex $chains $i]
    set last [lindex $chain end]
    if {[$last getName] in $first_stages || [regexp {\.(meta|stage1)\$} [$last getName]]} {
        utl::error FLW 406 "scan: chain $i ends on a synchronizer's first stage [$last getName]"
    }
    set previous [scan_in_branch $i [core_net_of_input "cb_data\[$i\]"] [lindex $chain 0]]
    if {$i == 6} {
        set previous [lockup_latch scan_lockup_pb_clk_fb $previous [core_net_of_input pb_clk] [lindex $chain 0]]
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    set mux [find_inst "*u_scan_out_mux$i"]
    set pin [scan_side_pin $mux]
    set tie_net [$pin getNet]
    $pin disconnect
    $pin connect $previous
    if {[llength [$tie_net getITerms]] <= 1} {
        odb::dbInst_destroy [[driver_of $tie_net] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $i [llength $chain] cb_data\[$i\] -> [$mux getName]/[[$pin getMTerm] getName]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    utl::info FLW 407 "scan: chain $i holds [llength $chain] flops, from cb_data\[$i\] to [$mux getName]"
}
close $report
global_connect
foreach buffer $::scan_in_buffers {
    $buffer setDoNotTouch 1
}
