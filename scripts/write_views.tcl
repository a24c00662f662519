# Netlists and LEF abstract of the final layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size {1024x64 1024x32 1024x16} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

# Netlists
# The core fill cells hold no devices and are left out of both. The logic
# netlist also leaves out every pad-ring cell that carries no signal.
set core_fill {sg13g2_fill_1 sg13g2_fill_2}
set ring_only {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_Corner
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000
    sg13g2_Filler10000 bondpad_70x70}
write_verilog -include_pwr_gnd -remove_cells $core_fill $out/kwango_pg.v
write_verilog -remove_cells [concat $core_fill $ring_only] $out/kwango.v

write_abstract_lef -bloat_occupied_layers $out/kwango.lef
