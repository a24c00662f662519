# Picture of a DEF: PLACED_DEF=FILE PICTURE=PNG [CONGESTION=1] openroad -exit -no_init THIS
# With HIGHLIGHT=FILE and AREA_MARGIN=UM, the cells named in FILE are marked
# and the picture shows only the area around them: run it with -gui.
# Qt runs offscreen.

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

set layers {}
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    source [file join [file dirname [info script]] .. flow route_layers.tcl]
    global_route -allow_congestion
    set layers [list -display_option {{Heat Maps/Routing Congestion} true}]
}

# Cells to mark, one instance name at the start of each line, and the
# area around them
set area {}
set die [[ord::get_db_block] getDieArea]
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $units}]
if {[info exists ::env(HIGHLIGHT)]} {
    set names {}
    set file [open $::env(HIGHLIGHT)]
    foreach line [split [read $file] \n] {
        if {[llength $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $file
    set xs {}
    set ys {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        gui::highlight_inst $name 0
        gui::add_label [expr {[$box xMax] / $units + 0.5}] [expr {[$box yMin] / $units}] [string map {eco1_ {}} $name]
    }
    set margin [expr {$::env(AREA_MARGIN) * $units}]
    set area [list -area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
        [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
        [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
        [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]]
    set width [expr {[lindex $area 1 2] - [lindex $area 1 0]}]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        lappend layers -display_option [list Layers/$layer false]
    }
}

# About 1,000 pixels across the die or the area
save_image -resolution [expr {$width / 1000.0}] {*}$area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} -display_option {Layers/Metal5 false} \
    {*}$layers $::env(PICTURE)
