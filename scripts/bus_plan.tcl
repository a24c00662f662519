# Stations, layers, routed length, setup and hold of the long buses
#
# openroad -exit -no_init -threads 3 scripts/bus_plan.tcl, with DEF, CORNER
# (slow, typ or fast), SPEF and OUT in the environment. SIGNOFF_TIMING (a
# sign-off report folder of the mode and corner) and FLOW_TIMING (the flow's
# timing log of the corner) add their slacks beside the script's own. Exits 1
# on a leg with no nets, routing or timed path, and on an input that does not
# fit the corner or cannot be read.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT)
file mkdir $out
set failures 0

proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}

# Views of the corner
# One corner a session, because with several loaded the latency of the
# fed-back pb_clk_fb mixes them. The pads take the views at the core's own
# supply, not the 1.35 V and 1.65 V ones that the platform also ships.
set corner_views {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner $::env(CORNER)
if {![dict exists $corner_views $corner]} {
    puts "MISS unknown corner $corner"
    exit 1
}
lassign [dict get $corner_views $corner] corner_name cells pads srams

# The corners' extractions differ only in their capacitance unit, so a SPEF
# of the wrong corner would pass unnoticed. Each must carry its corner in its
# name, as the sign-off and hand-off extractions do.
if {[string first $corner_name [file tail $::env(SPEF)]] < 0} {
    puts "MISS [file tail $::env(SPEF)] is not the $corner_name extraction"
    exit 1
}

# Slack of the same leg in other timers' reports
# The sign-off reports give five paths a group, and the flow's log three end
# pins a group without their start, so most legs have no figure there.
proc signoff_paths {file} {
    set paths {}
    set channel [open $file]
    set start ""
    set end ""
    foreach line [split [read $channel] \n] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            lappend paths [list $start $end $slack]
        }
    }
    close $channel
    return $paths
}

proc flow_paths {file side} {
    set paths {}
    set channel [open $file]
    set group ""
    foreach line [split [read $channel] \n] {
        regexp {^(max|min)_delay/\S+ group} $line -> group
        if {$group eq $side && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} {
            lappend paths [list $end $slack]
        }
    }
    close $channel
    return $paths
}

proc listed_slack {paths starts ends} {
    set worst -
    foreach path $paths {
        if {[llength $path] == 3} {
            lassign $path start end slack
            set found [expr {$start in $starts && $end in $ends}]
        } else {
            lassign $path end slack
            set found [expr {$end in $ends}]
        }
        if {$found && ($worst eq "-" || $slack < $worst)} {
            set worst [format %.2f $slack]
        }
    }
    return $worst
}

# A report that is missing or lists no path stops the script before the
# layout is read, rather than leaving its column empty.
set reports {}
if {[info exists ::env(SIGNOFF_TIMING)]} {
    lappend reports signoff max $::env(SIGNOFF_TIMING)/setup.rpt signoff min $::env(SIGNOFF_TIMING)/hold.rpt
}
if {[info exists ::env(FLOW_TIMING)]} {
    lappend reports flow max $::env(FLOW_TIMING) flow min $::env(FLOW_TIMING)
}
set other_paths [dict create]
foreach {source side file} $reports {
    if {![file readable $file]} {
        puts "MISS cannot read $file"
        exit 1
    }
    if {$source eq "signoff"} {
        set paths [signoff_paths $file]
    } else {
        set paths [flow_paths $file $side]
    }
    if {![llength $paths]} {
        puts "MISS no $side path in $file"
        exit 1
    }
    dict set other_paths $source $side $paths
}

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

# Functional constraints with the tree built, and extracted parasitics
# pb_clk_fb starts at the pb_clk_out pad's bond pin, and this timer follows
# pb_clk out through the pad and back, so the layout's own clock file is not
# read here.
set ::clock_tree_built 1
read_sdc $project/constraints/kwango_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Cone of a leg
# A leg is every net on a path from its source pins to its sink pins, found
# as the backward cone of the sinks cut by the forward cone of the sources.
# Flip-flops, clock gates, macros, pads and ties end a cone, and everything
# else is passed through.
proc ends_cone {cell} {
    set master [get_property $cell ref_name]
    foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_slgcp* sg13g2_tie* RM_IHPSG13* sg13g2_IOPad*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc leg_nets {sources sinks} {
    set behind [dict create]
    set queue $sinks
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $behind $net]} {
            continue
        }
        dict set behind $net 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {![ends_cone $cell]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
    }
    set sink_set [dict create]
    foreach pin $sinks {
        dict set sink_set $pin 1
    }
    set nets [dict create]
    set reached [dict create]
    set logic [dict create]
    set queue $sources
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![dict exists $behind $net] || [dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[dict exists $sink_set $load]} {
                dict set reached $load 1
            } elseif {![ends_cone $cell]} {
                dict set logic $cell 1
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list [dict keys $nets] [dict keys $reached] [dict keys $logic]]
}

# Macro outlines, for the wire that runs over the rows
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc over_macros {x0 y0 x1 y1} {
    global macro_boxes
    set length 0
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x0 == $x1} {
            if {$x0 > $left && $x0 < $right} {
                incr length [expr {max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom))}]
            }
        } elseif {$y0 > $bottom && $y0 < $top} {
            incr length [expr {max(0, min(max($x0, $x1), $right) - max(min($x0, $x1), $left))}]
        }
    }
    return $length
}

# Routed length of a net by layer, in um, all of it and the part over the
# macros, with the x of every vertical run over a macro
proc net_wire {net} {
    global micron
    set lengths [dict create]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set end [odb::dbWirePathShape_point_get $shape]
            set next_x [$end getX]
            set next_y [$end getY]
            if {![[odb::dbWirePathShape_shape_get $shape] isVia]} {
                set layer [[odb::dbWirePathShape_layer_get $shape] getName]
                dict incr lengths "all $layer" [expr {abs($next_x - $x) + abs($next_y - $y)}]
                set over [over_macros $x $y $next_x $next_y]
                if {$over > 0} {
                    dict incr lengths "over $layer" $over
                    if {$x == $next_x} {
                        dict lappend lengths crossing [expr {$x / $micron}]
                    }
                }
            }
            set x $next_x
            set y $next_y
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape
    dict for {key length} $lengths {
        if {$key ne "crossing"} {
            dict set lengths $key [expr {$length / $micron}]
        }
    }
    return $lengths
}

# Station groups: bit and quarter indices folded, one group per bank kept
proc station_name {cell} {
    set name [get_full_name $cell]
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    regsub {g_quarter\[[0-9]+\]} $name {g_quarter[*]} name
    regsub {_[0-9]+$} $name {_*} name
    return $name
}

proc stations {cells} {
    global micron
    set groups [dict create]
    foreach cell $cells {
        dict lappend groups [station_name $cell] $cell
    }
    set rows {}
    foreach name [lsort -dictionary [dict keys $groups]] {
        set x_min 1e9
        set y_min 1e9
        set x_max -1e9
        set y_max -1e9
        set x_sum 0.0
        set y_sum 0.0
        set members [dict get $groups $name]
        foreach cell $members {
            set box [[sta::sta_to_db_inst $cell] getBBox]
            set x_min [expr {min($x_min, [$box xMin] / $micron)}]
            set y_min [expr {min($y_min, [$box yMin] / $micron)}]
            set x_max [expr {max($x_max, [$box xMax] / $micron)}]
            set y_max [expr {max($y_max, [$box yMax] / $micron)}]
            set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        }
        set count [llength $members]
        lappend rows [format "%s\t%d\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f" $name $count \
            [expr {$x_sum / $count}] [expr {$y_sum / $count}] $x_min $y_min $x_max $y_max]
    }
    return $rows
}

proc worst_path {side from to} {
    set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {- - -}
    }
    set end [lindex $ends 0]
    return [list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

set bus_table [open $out/legs_$corner.tsv w]
puts $bus_table [join {bus leg nets scan_shared repeaters delay_cells logic mean_um longest_um longest_net layers_um over_macros_um crossing_x_um setup_ns setup_start setup_end hold_ns hold_start hold_end signoff_setup_ns signoff_hold_ns flow_setup_ns flow_hold_ns} \t]
set station_table [open $out/stations.tsv w]
puts $station_table [join {bus leg end station count x_um y_um x_min y_min x_max y_max} \t]
set path_report $out/paths_$corner.rpt
close [open $path_report w]

proc measure {bus name sources sinks {from {}} {to {}}} {
    global bus_table station_table path_report other_paths
    lassign [leg_nets $sources $sinks] nets reached logic
    if {![llength $nets] || ![llength $reached]} {
        miss "$bus $name: no nets from [llength $sources] sources to [llength $sinks] sinks"
        return
    }

    # Wire by layer and by net
    set layers [dict create]
    set crossing {}
    set total 0.0
    set longest 0.0
    set longest_net ""
    foreach net $nets {
        set length 0.0
        dict for {key part} [net_wire $net] {
            if {$key eq "crossing"} {
                lappend crossing {*}$part
                continue
            }
            if {![dict exists $layers $key]} {
                dict set layers $key 0.0
            }
            dict set layers $key [expr {[dict get $layers $key] + $part}]
            if {[lindex $key 0] eq "all"} {
                set length [expr {$length + $part}]
            }
        }
        set total [expr {$total + $length}]
        if {$length > $longest} {
            set longest $length
            set longest_net [get_full_name $net]
        }
    }
    if {$total == 0.0} {
        miss "$bus $name: [llength $nets] nets without routing"
    }
    set layer_text {}
    set over_text {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {[dict exists $layers "all $layer"]} {
            lappend layer_text [format "%s=%.0f" $layer [dict get $layers "all $layer"]]
        }
        if {[dict exists $layers "over $layer"]} {
            lappend over_text [format "%s=%.0f" $layer [dict get $layers "over $layer"]]
        }
    }
    set crossing_text -
    if {[llength $crossing]} {
        set crossing [lsort -real $crossing]
        set crossing_text [format "%.0f..%.0f" [lindex $crossing 0] [lindex $crossing end]]
    }

    # Nets that also carry a scan-chain branch
    set scan_shared 0
    foreach net $nets {
        if {[llength [get_pins -quiet -of_objects $net -filter "lib_pin_name == SCD"]]} {
            incr scan_shared
        }
    }

    # Repeaters, delay cells and other logic in the leg
    set repeaters 0
    set delay_cells 0
    foreach cell $logic {
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr repeaters
        } elseif {[string match sg13g2_dlygate* $master]} {
            incr delay_cells
        }
    }

    # Stations at both ends
    set start_cells [dict create]
    foreach pin $sources {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net in $nets} {
            dict set start_cells [get_cells -of_objects $pin] 1
        }
    }
    set end_cells [dict create]
    foreach pin $reached {
        dict set end_cells [get_cells -of_objects $pin] 1
    }
    foreach {side cells} [list from [dict keys $start_cells] to [dict keys $end_cells]] {
        foreach row [stations $cells] {
            puts $station_table "$bus\t$name\t$side\t$row"
        }
    }

    # Worst setup and hold path from the start stations to the pins reached
    if {![llength $from]} {
        set from [dict keys $start_cells]
    }
    set end_names [lmap object $to {get_full_name $object}]
    set end_pins $end_names
    if {![llength $to]} {
        set to $reached
        set end_names [lmap cell [dict keys $end_cells] {get_full_name $cell}]
        set end_pins [lmap pin $reached {get_full_name $pin}]
    }
    lassign [worst_path max $from $to] setup setup_start setup_end
    lassign [worst_path min $from $to] hold hold_start hold_end
    if {$setup eq "-"} {
        miss "$bus $name: no timed path"
    }
    foreach side {max min} {
        set channel [open $path_report a]
        puts $channel "\n$bus, $name, $side"
        close $channel
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $path_report
    }

    # The same leg in the sign-off reports and the flow's log
    set start_names [lmap object $from {get_full_name $object}]
    set listed {}
    foreach source {signoff flow} {
        foreach side {max min} {
            if {![dict exists $other_paths $source $side]} {
                lappend listed -
            } elseif {$source eq "signoff"} {
                lappend listed [listed_slack [dict get $other_paths $source $side] $start_names $end_names]
            } else {
                lappend listed [listed_slack [dict get $other_paths $source $side] {} $end_pins]
            }
        }
    }

    puts $bus_table [join [list $bus $name [llength $nets] $scan_shared $repeaters $delay_cells \
        [expr {[llength $logic] - $repeaters - $delay_cells}] \
        [format %.0f [expr {$total / [llength $nets]}]] [format %.0f $longest] $longest_net \
        [join $layer_text " "] [join $over_text " "] $crossing_text \
        $setup $setup_start $setup_end $hold $hold_start $hold_end {*}$listed] \t]
    puts [format "%-10s %-28s %4d nets, mean %5.0f um, longest %5.0f um, setup %s ns, hold %s ns (%s)" \
        $bus $name [llength $nets] [expr {$total / [llength $nets]}] $longest $setup $hold [join $layer_text " "]]
}

proc outputs {cells} {
    return [get_pins -of_objects $cells -filter "direction == output"]
}

proc inputs {cells} {
    return [get_pins -of_objects $cells -filter "direction == input"]
}

proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "lib_pin_name == D"]
}

proc gate_pins {cells} {
    return [get_pins -of_objects $cells -filter "lib_pin_name == GATE"]
}

# Registers of a unit, flip-flops only
proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

set word_data [registers u_core.u_parse.word_data*]
set word_control [concat [registers u_core.u_parse.word_index*] [registers u_core.u_parse.word_valid*]]
set word_register [concat $word_data $word_control]
set slices [registers u_core.u_payload.g_bank*.g_quarter*.part*]
set slice_gates [get_cells u_core.u_payload.g_bank*.g_quarter*.u_stage_gate.u_cell]
set banks [get_cells u_core.u_payload.u_bank*.u_macro]
set captures [registers u_core.u_payload.g_bank*.capture_word*]
set station [registers u_core.u_payload.prd_data*]
set serializer [concat [registers u_core.u_egress.out_word*] [registers u_core.u_egress.rest_data*]]
set bank_inputs [registers u_core.u_payload.bank_*]
set contexts [get_cells u_core.u_reassembly.u_ctx*.u_macro]
set context_captures [concat [registers u_core.u_reassembly.capture0*] [registers u_core.u_reassembly.capture1*]]
set reassembly [registers u_core.u_reassembly.*]
set link [get_cells u_core.u_buffer.u_link.u_macro]
set link_inputs [registers u_core.u_buffer.link_*]
set link_capture [registers u_core.u_buffer.link_data*]
set map [get_cells u_core.u_regs.u_map.u_macro]
set map_capture [registers u_core.u_regs.map_capture*]
set egress [registers u_core.u_egress.*]

# Word broadcast
measure broadcast "word to slices" [outputs $word_data] [data_pins $slices]
measure broadcast "index and valid to slices" [outputs $word_control] [gate_pins $slice_gates]

# Read return
measure return "banks to capture" [outputs $banks] [data_pins $captures]
measure return "capture to station" [outputs [concat $captures [registers u_core.u_payload.return_select*]]] [data_pins $station]
for {set bank 0} {$bank < 6} {incr bank} {
    measure return "bank $bank capture to station" \
        [outputs [registers u_core.u_payload.g_bank\[$bank\].capture_word*]] [data_pins $station]
}
measure return "station to serializer" [outputs $station] [data_pins $serializer]

# Payload bank inputs
measure payload "slices to banks" [outputs $slices] [inputs $banks]
measure payload "input registers to banks" [outputs $bank_inputs] [inputs $banks]
measure payload "read address" [outputs $egress] [data_pins $bank_inputs]
measure payload "write address" [outputs [concat $reassembly [registers u_core.u_buffer.*]]] [data_pins $bank_inputs]

# Context loop
measure context "banks to capture" [outputs $contexts] [data_pins $context_captures]
measure context "capture to mux and CRC" [outputs $context_captures] [data_pins $reassembly]
measure context "word register to banks" [outputs $word_register] [inputs $contexts]
measure context "write-back" [outputs [registers u_core.u_reassembly.pending_*]] [inputs $contexts]

# Link table
measure link "input registers to table" [outputs $link_inputs] [inputs $link]
measure link "table to capture" [outputs $link] [data_pins $link_capture]
measure link "capture to users" [outputs $link_capture] \
    [data_pins [concat $egress [registers u_core.u_buffer.*] [registers u_core.u_regs.*]]]
measure link "egress reader to inputs" [outputs $egress] [data_pins $link_inputs]

# Mapping table
measure mapping "word register to table" [outputs $word_register] [inputs $map]
measure mapping "table to capture" [outputs $map] [data_pins $map_capture]
measure mapping "capture to reassembly" [outputs $map_capture] [data_pins $reassembly]
measure mapping "register file to table" [outputs [registers u_core.u_regs.*]] [inputs $map]

# Cell bus and packet bus pads
set cell_pads [get_cells {u_pad_cb_data_* u_pad_cb_soc u_pad_cb_enb_n u_pad_cb_prty}]
set cell_inputs [concat [registers u_core.u_ingress.data_q*] [registers u_core.u_ingress.soc_q*] \
    [registers u_core.u_ingress.valid_q*] [registers u_core.u_ingress.prty_q*]]
measure pads "cell bus inputs" [get_pins -of_objects $cell_pads -filter "lib_pin_name == p2c"] [data_pins $cell_inputs] \
    [get_ports {cb_data[*] cb_soc cb_enb_n cb_prty}] {}
measure pads "cb_clav" [outputs [registers u_core.u_ingress.cb_clav*]] [get_pins u_pad_cb_clav/c2p] \
    {} [get_ports cb_clav]
set packet_pads [get_cells {u_pad_pb_data_* u_pad_pb_enb_n u_pad_pb_sop u_pad_pb_eop u_pad_pb_mod}]
measure pads "packet bus outputs" [outputs [registers u_core.u_pkt_egress.pb_*]] \
    [get_pins -of_objects $packet_pads -filter "lib_pin_name == c2p"] \
    {} [get_ports {pb_data[*] pb_enb_n pb_sop pb_eop pb_mod}]
measure pads "pb_pa" [get_pins u_pad_pb_pa/p2c] [data_pins [registers u_core.u_pkt_egress.pa_fed_back*]] \
    [get_ports pb_pa] {}

close $bus_table
close $station_table
if {$failures} {
    exit 1
}
