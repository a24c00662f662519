# Parasitics of the final layout at the sign-off corners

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

# Extraction with the flow's rules
# The rules hold a single model, so we extract once and write the typical
# corner as it comes. The slow and fast corners scale every capacitance by
# 1.12 and 0.88 and keep the resistance, as the sign-off run does. Note that
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/kwango_typ_1p20V_25C.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/kwango_slow_1p08V_125C.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/kwango_fast_1p32V_m40C.spef
