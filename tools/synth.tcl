# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
#
# The netlist is flat, registers keep their names and polarity, and the
# layout estimate comes from the technology LEF rather than a wire load model.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# Libraries: the first sets the units, the SRAMs come last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {1024x64 1024x32 1024x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Registers as written: the sign-off RTL check pairs them by name, and scan
# needs every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kwango {*}$rtl_files
link_design kwango
read_sdc $sdc_file

# Cells that synthesis must not choose: pads (instantiated only), scan flops
# (swapped in by the floorplan), latches and clock gates (instantiated only),
# three-state drivers, and the kit's physical-only cells
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl[hl]* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/kwango.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_results
