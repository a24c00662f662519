# Antennas after global routing
# Diodes are placed with a ratio margin, so that detailed routing, which
# lengthens some wires, does not push the nets over the limit again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Worst setup and hold of each corner, to compare runs at this stage. The
# router's timer misses the pb_pa capture (pb_clk_fb without its latency),
# so the core clock's own setup is given too.
foreach corner {slow fast} {
    foreach {check options} {setup {-path_delay max} "core_clk setup" {-path_delay max -path_group core_clk} hold {-path_delay min}} {
        set path [lindex [find_timing_paths {*}$options -corner $corner -sort_by_slack] 0]
        utl::info FLW 601 [format "global route: worst %s slack %.3f ns at the %s corner, %s" $check \
            [sta::time_sta_ui [$path slack]] $corner [get_full_name [get_property $path endpoint]]]
    }
}
