# ECO on the routed database: netlist patch, placement of the new cells
# alone, incremental routing of the touched nets, filler cells
#
# The patch script names new nets and cells and moves drivers onto new
# nets. Every cell of the start database keeps its place: all of them are
# locked while the new cells are legalized into room cleared of filler cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::touched_nets {}
set ::new_insts {}

# Start state
set start_places {}
set start_status {}
foreach inst [$::block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: start database has [llength [$::block getInsts]] instances"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Patch commands
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        lappend ::touched_nets $net_name
    }
    lappend ::new_insts $inst
}

proc eco_move_driver {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend ::touched_nets $net_name
}

source $::env(KWANGO_ECO_PATCH)
set ::touched_nets [lsort -unique $::touched_nets]
puts "eco: [llength $::new_insts] new cells, [llength $::touched_nets] nets touched"

# Places of the new cells
# Each new cell aims at the middle of the pins that it connects, taken in
# patch order so that a cell fed by another new cell follows its place.
set site [[lindex [$::block getRows] 0] getSite]
set row_height [$site getHeight]
set aims {}
foreach inst $::new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $aims [$other_inst getName]]} {
                lassign [dict get $aims [$other_inst getName]] x y
            } elseif {[lsearch -exact $::new_insts $other_inst] >= 0} {
                continue
            } else {
                lassign [$other_inst getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    dict set aims [$inst getName] [list $x $y]
}

# Room for the new cells
# Filler cells within a few rows and 12 um of each aim are taken out. The
# filler step below puts fillers back, under their old names, wherever no
# new cell went.
set half_width [expr {12 * [$::block getDbUnitsPerMicron]}]
set half_height [expr {3 * $row_height}]
set removed_fillers 0
foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] fx fy
    foreach {name aim} $aims {
        lassign $aim x y
        if {abs($fx - $x) < $half_width && abs($fy - $y) < $half_height} {
            odb::dbInst_destroy $inst
            incr removed_fillers
            break
        }
    }
}
puts "eco: $removed_fillers filler cells taken out"

foreach inst $::new_insts {
    lassign [dict get $aims [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$::block getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Start cells that moved: there must be none
set moved 0
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [$inst getLocation] ne [dict get $start_places $name]} {
        incr moved
        puts "eco: moved $name"
    }
}
puts "eco: $moved start cells moved"
if {$moved} {
    error "eco: start cells moved"
}
foreach inst $::new_insts {
    lassign [$inst getLocation] x y
    lassign [dict get $aims [$inst getName]] aim_x aim_y
    puts [format "eco: placed %s %s at %.2f %.2f um, %.1f um from its aim" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {(abs($x - $aim_x) + abs($y - $aim_y)) / 1000.0}]]
}

# Routing of the touched nets
foreach name $::touched_nets {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1

# Antennas of the new wires
if {[check_antennas]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer Metal2 \
        -top_routing_layer TopMetal1 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    error "eco: unrouted nets"
}

# Nets rerouted, for the record
set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $file [join $::touched_nets \n]
close $file
set file [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $::new_insts {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
