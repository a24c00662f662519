# Cells that the layout added to the synthesized netlist, by cause and by place
#
# DEF=FINAL.def SYNTH=NETLIST.v [PLACED=3_place.v] [LOGS=DIR] [CELLS=OUT.csv]
#     openroad -exit -no_init scripts/buffer_report.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 1024x32 1024x16} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cells' Liberty limit, which the repairs keep
set fanout_limit 8

# Instance names of a netlist, without the escapes
proc netlist_names {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {- cell name} [regexp -all -line -inline {^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(} $text] {
        if {$cell ne "module"} {
            dict set names $name 1
        }
    }
    return $names
}
proc plain {name} {
    string map {\\ ""} $name
}

set synthesized [netlist_names $::env(SYNTH)]
set placed {}
if {[info exists ::env(PLACED)]} {
    set placed [netlist_names $::env(PLACED)]
}

# Function of each master: buffer, inverter, logic or physical only
set function [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            dict set function $name macro
        } elseif {$cell eq ""} {
            dict set function $name physical
        } elseif {[[lindex $cell 0] is_buffer]} {
            dict set function $name buffer
        } elseif {[[lindex $cell 0] is_inverter]} {
            dict set function $name inverter
        } else {
            dict set function $name logic
        }
    }
}
# Fill and the pad ring's own cells have no signal pins, so the tracing
# below skips them
set cells {}
set fill {}
foreach inst [$block getInsts] {
    if {[regexp {^(sg13g2_(fill|decap)_|sg13g2_Filler|sg13g2_Corner|bondpad)} [[$inst getMaster] getName]]} {
        lappend fill $inst
    } else {
        lappend cells $inst
    }
}

proc function_of {inst} {
    dict get $::function [[$inst getMaster] getName]
}
proc added {inst} {
    expr {![dict exists $::synthesized [plain [$inst getName]]]}
}
proc repeater {inst} {
    expr {[added $inst] && [function_of $inst] in {buffer inverter}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock network
# Every clock pin is traced back through added buffers and inverters, and
# through clock gates, to its pad. The added cells on the way are the
# clock tree; a cell's level counts the added cells from the pad down to it,
# the cell included.
set clock_pins {CLK A_CLK}
set clock_cell [dict create]
set leaf_sinks [dict create]
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver ne "NULL" && [repeater [$driver getInst]]} {
            dict incr leaf_sinks [$driver getInst]
        }
        while {$driver ne "NULL"} {
            set cell [$driver getInst]
            if {[repeater $cell]} {
                if {[dict exists $clock_cell $cell]} {
                    break
                }
                dict set clock_cell $cell 1
                set net [input_net $cell]
            } elseif {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm CLK] getNet]
            } else {
                break
            }
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        }
    }
}
proc clock_root {inst} {
    set level 0
    set net [input_net $inst]
    incr level
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list [[lindex [$net getBTerms] 0] getName] $level]
        }
        set cell [$driver getInst]
        if {[dict exists $::clock_cell $cell]} {
            incr level
            set net [input_net $cell]
        } elseif {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} {
            set port [lindex [[[$cell findITerm pad] getNet] getBTerms] 0]
            return [list [$port getName] $level]
        } else {
            return [list [$cell getName] $level]
        }
    }
    return [list none $level]
}

# A repeater tree: the net at its root and all loads past added repeaters
# that are neither clock nor hold cells
proc tree_root {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![repeater [$driver getInst]] || [dict exists $::clock_cell [$driver getInst]]} {
            return $net
        }
        set net [input_net [$driver getInst]]
    }
    return NULL
}
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks $bterm
        }
    }
    return $sinks
}
proc pad_pin {object} {
    if {[string match *dbBTerm* $object]} {
        return 1
    }
    string match sg13g2_IOPad* [[[$object getInst] getMaster] getName]
}

# Hold cells
# A hold cell serves the ends behind it. It sits on a port path where the
# path starts at a pad or ends at one, on a scan path where every end is a
# scan input, and on a functional path otherwise.
proc hold_cause {inst} {
    set root [tree_root $inst]
    set start [driver_of $root]
    if {$start eq "NULL" || [pad_pin $start]} {
        return "hold, port path"
    }
    set ends [tree_sinks [output_net $inst]]
    set scan 1
    set macro 0
    foreach end $ends {
        if {[pad_pin $end]} {
            return "hold, port path"
        }
        if {[[$end getMTerm] getName] ne "SCD"} {
            set scan 0
        }
        if {[[[$end getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$scan && [llength $ends]} {
        return "hold, scan path"
    }
    return [expr {$macro ? "hold, functional, into SRAMs" : "hold, functional"}]
}

# Cause of each added cell
# Repair buffers carry the repair's name. Those that the placement put in
# are told apart by their tree: over the fanout limit it is a fanout
# repair, otherwise a timing one.
set classes {
    "clock tree" "hold, scan path" "hold, functional" "hold, functional, into SRAMs" "hold, port path"
    "setup repair" "slew, load and fanout repair" "tie" "antenna diode" "filler" "pad ring" "other"
}
set cause [dict create]
set tree_size [dict create]
foreach inst [concat $cells $fill] {
    if {![added $inst]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [function_of $inst]
    if {[dict exists $clock_cell $inst]} {
        set class "clock tree"
    } elseif {[regexp {^sg13g2_(fill|decap)_} $master]} {
        set class filler
    } elseif {[regexp {^(bondpad|sg13g2_Filler|sg13g2_Corner|sg13g2_IOPad)} $master]} {
        set class "pad ring"
    } elseif {$master eq "sg13g2_antennanp"} {
        set class "antenna diode"
    } elseif {[regexp {^sg13g2_tie(hi|lo)} $master]} {
        set class tie
    } elseif {[regexp {^hold\d+$} $name] || [string match sg13g2_dlygate* $master]} {
        set class [hold_cause $inst]
    } elseif {[regexp {^(fanout|load_slew|max_cap|wire|split)\d+$} $name]} {
        set class "slew, load and fanout repair"
    } elseif {$kind in {buffer inverter}} {
        if {[llength $placed] && ![dict exists $placed [plain $name]]} {
            set class "setup repair"
        } else {
            set root [tree_root $inst]
            if {![dict exists $tree_size $root]} {
                dict set tree_size $root [llength [tree_sinks $root]]
            }
            set class [expr {[dict get $tree_size $root] > $fanout_limit ? "slew, load and fanout repair" : "setup repair"}]
        }
    } elseif {$kind eq "logic"} {
        set class "setup repair"
    } else {
        set class other
    }
    dict set cause $inst $class
}

# Regions: a grid over the core, and a ring round each SRAM
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set columns 4
set rows 6
set ring 50.0
set macros {}
foreach inst $cells {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc grid_cell {x y} {
    lassign $::core_box x0 y0 x1 y1
    set column [expr {min($::columns - 1, max(0, int(($x - $x0) / ($x1 - $x0) * $::columns)))}]
    set row [expr {min($::rows - 1, max(0, int(($y - $y0) / ($y1 - $y0) * $::rows)))}]
    list $column $row
}
proc near_macro {x y} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {$x >= [$box xMin] / $::dbu - $::ring && $x <= [$box xMax] / $::dbu + $::ring
            && $y >= [$box yMin] / $::dbu - $::ring && $y <= [$box yMax] / $::dbu + $::ring} {
            return [$macro getName]
        }
    }
    return ""
}

# Counts
set count [dict create]
set area [dict create]
set by_kind [dict create]
set by_grid [dict create]
set by_macro [dict create]
set by_level [dict create]
set level_masters [dict create]
set cells_file ""
if {[info exists ::env(CELLS)]} {
    set cells_file [open $::env(CELLS) w]
    puts $cells_file "name,master,cause,clock,level,x,y"
}
dict for {inst class} $cause {
    set master [$inst getMaster]
    dict incr count $class
    dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr by_kind "$class,[function_of $inst]"
    lassign [centre $inst] x y
    set clock ""
    set level ""
    if {$class eq "clock tree"} {
        lassign [clock_root $inst] clock level
        dict incr by_level "$clock,$level"
        dict lappend level_masters "$clock,$level" [$master getName]
    }
    if {$class ni {filler "pad ring"}} {
        dict incr by_grid "$class,[join [grid_cell $x $y] ,]"
        set macro [near_macro $x $y]
        if {$macro ne ""} {
            dict incr by_macro "$class,$macro"
        }
    }
    if {$cells_file ne ""} {
        puts $cells_file [format "%s,%s,%s,%s,%s,%.1f,%.1f" [plain [$inst getName]] [$master getName] \
            [string map {, ""} $class] $clock $level $x $y]
    }
}
if {$cells_file ne ""} {
    close $cells_file
}
proc get0 {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

# Tables
set synthesized_in_layout 0
foreach inst $cells {
    if {![added $inst]} {
        incr synthesized_in_layout
    }
}
puts "buffer_report: [dict size $synthesized] cells synthesized, $synthesized_in_layout of them in the layout, [dict size $cause] added"
puts ""
set rule "============================== ======= ======= ======= ======= ======= ==========="
puts $rule
puts [format "%-30s %7s %7s %7s %7s %7s %11s" cause cells buffers invert. logic other "area (um2)"]
puts $rule
foreach class $classes {
    if {![dict exists $count $class]} {
        continue
    }
    set other [expr {[get0 $by_kind "$class,physical"] + [get0 $by_kind "$class,macro"]}]
    puts [format "%-30s %7d %7d %7d %7d %7d %11.0f" $class [dict get $count $class] [get0 $by_kind "$class,buffer"] \
        [get0 $by_kind "$class,inverter"] [get0 $by_kind "$class,logic"] $other [dict get $area $class]]
}
puts $rule

# Clock tree by clock and level
puts ""
puts "clock tree by level (cells counted from the pad)"
set clocks [lsort -unique [lmap key [dict keys $by_level] {lindex [split $key ,] 0}]]
set rule "========== ===== ===== ================================================"
puts $rule
puts [format "%-10s %5s %5s %s" clock level cells masters]
puts $rule
foreach clock $clocks {
    for {set level 1} {[dict exists $by_level "$clock,$level"]} {incr level} {
        set masters {}
        foreach master [lsort -unique [dict get $level_masters "$clock,$level"]] {
            lappend masters "[string map {sg13g2_ ""} $master] [llength [lsearch -all [dict get $level_masters "$clock,$level"] $master]]"
        }
        puts [format "%-10s %5d %5d %s" $clock $level [dict get $by_level "$clock,$level"] [join $masters ", "]]
    }
}
puts $rule

# Leaf loads: clock pins on each cell that drives clock pins
puts ""
set histogram [dict create]
dict for {inst sinks} $leaf_sinks {
    dict incr histogram $sinks
}
set line "clock pins per leaf cell:"
foreach sinks [lsort -integer [dict keys $histogram]] {
    append line " $sinks:[dict get $histogram $sinks]"
}
puts "$line ([dict size $leaf_sinks] leaf cells)"

# Grid over the core, north row first
lassign $core_box x0 y0 x1 y1
set width [expr {($x1 - $x0) / $columns}]
set height [expr {($y1 - $y0) / $rows}]
foreach group {"clock tree" "hold" "repair" "all added logic"} {
    puts ""
    puts "$group by region of the core, north at the top ([format %.0f $width] x [format %.0f $height] um a region)"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line [format "  y %4.0f-%4.0f" [expr {$y0 + $row * $height}] [expr {$y0 + ($row + 1) * $height}]]
        for {set column 0} {$column < $columns} {incr column} {
            set total 0
            foreach class $classes {
                set member [switch -- $group {
                    "clock tree" {expr {$class eq "clock tree"}}
                    hold {string match hold* $class}
                    repair {string match *repair $class}
                    default {expr {$class ni {filler "pad ring"}}}
                }]
                if {$member} {
                    incr total [get0 $by_grid "$class,$column,$row"]
                }
            }
            append line [format " %6d" $total]
        }
        puts $line
    }
}

# Ring round each SRAM
puts ""
puts "within [format %.0f $ring] um of each SRAM"
set short {"clock tree" clock "hold, scan path" "hold scan" "hold, functional" "hold func" "hold, functional, into SRAMs"
    "hold SRAM" "hold, port path" "hold port" "setup repair" setup "slew, load and fanout repair" fanout tie tie
    "antenna diode" diode}
set rule "================================= [string repeat "========= " [expr {[llength $short] / 2}]]"
puts $rule
set line [format "%-33s" SRAM]
foreach {class label} $short {
    append line [format " %9s" $label]
}
puts $line
puts $rule
foreach macro [lsort [lmap macro $macros {$macro getName}]] {
    set line [format "%-33s" $macro]
    foreach {class label} $short {
        append line [format " %9d" [get0 $by_macro "$class,$macro"]]
    }
    puts $line
}
puts $rule

# The flow's own counts, stage by stage
if {[info exists ::env(LOGS)]} {
    puts ""
    puts "the flow's logs: cells put in (+) and taken out (-) by each stage"
    set patterns {
        "setup +" {RSZ-0040\] Inserted (\d+) buffers}
        "setup -" {RSZ-0059\] Removed (\d+) buffers}
        "unbuffer -" {RSZ-0026\] Removed (\d+) buffers}
        "repair +" {RSZ-0038\] Inserted (\d+) buffers}
        "hold +" {RSZ-0032\] Inserted (\d+) hold buffers}
        "clock +" {CTS-0018\]\s+Created (\d+) clock buffers}
        "tie +" {RSZ-0042\] Inserted (\d+) tie}
        "diode +" {GRT-0015\] Inserted (\d+) diodes}
    }
    set rule "==================== [string repeat "========== " [expr {[llength $patterns] / 2}]]"
    puts $rule
    set line [format "%-20s" stage]
    foreach {label pattern} $patterns {
        append line [format " %10s" $label]
    }
    puts $line
    puts $rule
    foreach log [lsort [glob -nocomplain $::env(LOGS)/*.log]] {
        set channel [open $log]
        set text [read $channel]
        close $channel
        set line [format "%-20s" [file rootname [file tail $log]]]
        set any 0
        foreach {label pattern} $patterns {
            set sum 0
            foreach {- number} [regexp -all -inline $pattern $text] {
                incr sum $number
                set any 1
            }
            append line [format " %10s" [expr {$sum ? $sum : "\\-"}]]
        }
        if {$any} {
            puts $line
        }
    }
    puts $rule
}
