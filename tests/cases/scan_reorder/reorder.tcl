# The reorder hook on a routed DEF, with chain 7 cut first where BREAK is set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size {1024x64 1024x32 1024x16} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Cut: the middle flop of chain 7 takes its scan input from a net of its own
if {[info exists ::env(BREAK)]} {
    set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
    set members {}
    set chain ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            continue
        }
        if {$chain eq "7" && [string trim $line] ne ""} {
            lappend members [string trim $line]
        }
    }
    close $channel
    set block [ord::get_db_block]
    set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
    set scan_in [$victim findITerm SCD]
    $scan_in disconnect
    $scan_in connect [odb::dbNet_create $block cut_scan_in]
    puts "cut: [$victim getName]"
}

source [file join [file dirname [info script]] .. .. .. flow scan_reorder.tcl]
