# Pad ring: 88 pads, one pad row on each edge

source [file join [file dirname [info script]] pads.tcl]
set block [ord::get_db_block]

# Supply pads, taken in name order as each edge asks for them. Signal pads
# are found through their ports, so no instance name is assumed.
foreach {kind master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
    set supply($kind) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend supply($kind) [$inst getName]
        }
    }
    set supply($kind) [lsort -dictionary $supply($kind)]
}

proc edge_pads {items} {
    upvar 1 supply supply
    set names {}
    foreach item $items {
        if {[info exists supply($item)]} {
            if {![llength $supply($item)]} {
                utl::error FLW 103 "pad ring: more $item pads asked for than the netlist holds"
            }
            set supply($item) [lassign $supply($item) name]
            lappend names $name
        } else {
            lappend names [[pad_of_port $item] getName]
        }
    }
    return $names
}

# Pad order
# North and south run west to east, east and west run south to north.
# core_clk and cb_clk take the west corners, pb_clk and pb_clk_out the
# southeast one. pb_pa sits next to them, because it is captured on the clock
# that returns through the pb_clk_out pad. Every 30 mA output group has an
# I/O supply pair within five pads.
set north [edge_pads {
    core_clk rst_n VDD VSS spi_sclk spi_cs_n IOVDD IOVSS spi_mosi spi_miso VDD VSS
}]
set south [edge_pads {
    cb_clk IOVDD IOVSS VDD VSS test_mode scan_en VDD VSS IOVDD IOVSS pb_clk pb_clk_out
}]
set west [edge_pads {
    cb_clav IOVDD IOVSS cb_data[0] cb_data[1] cb_data[2] cb_data[3] cb_data[4]
    VDD VSS cb_data[5] cb_data[6] cb_data[7] cb_data[8] cb_data[9]
    IOVDD IOVSS cb_data[10] cb_data[11] cb_data[12] cb_data[13] cb_data[14]
    VDD VSS cb_data[15] cb_soc cb_enb_n cb_prty IOVDD IOVSS
}]
set east [edge_pads {
    pb_pa pb_enb_n pb_sop IOVDD IOVSS pb_eop pb_mod pb_data[0] pb_data[1]
    IOVDD IOVSS pb_data[2] pb_data[3] pb_data[4] pb_data[5] VDD VSS
    pb_data[6] pb_data[7] pb_data[8] pb_data[9] IOVDD IOVSS
    pb_data[10] pb_data[11] pb_data[12] pb_data[13] VDD VSS
    pb_data[14] pb_data[15] IOVDD IOVSS
}]

foreach kind {VDD VSS IOVDD IOVSS} {
    if {[llength $supply($kind)]} {
        utl::error FLW 104 "pad ring: $kind pads left over: $supply($kind)"
    }
}

# Pad supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
# The rows stand a bond pad and the seal ring's clearance inside the die edge.
set pad_depth 180
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

place_pads -row IO_NORTH {*}$north
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_WEST {*}$west
place_pads -row IO_EAST {*}$east

place_corners sg13g2_Corner

# Fillers close the pad rails between pads
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Bond pads, outside each pad cell
place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat $north $south $west $east] -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Signal ports on TopMetal1
# place_bondpad puts each port on the bond pad's highest pin layer, but
# TopMetal2 is kept for power. The bond pad is a full stack from Metal2 to
# TopMetal2 with vias at every level, so a signal port takes the same square
# on TopMetal1. The supply ports stay on TopMetal2.
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set status [$pin getPlacementStatus]
        set rects {}
        foreach box [$pin getBoxes] {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach rect $rects {
            odb::dbBox_create $pin $port_layer {*}$rect
        }
        $pin setPlacementStatus $status
    }
}

remove_io_rows
