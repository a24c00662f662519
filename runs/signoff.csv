name,figure,value
kwango,bench_cell_rate_mcps,3.7037
kwango,cell_area_um2,697522
kwango,core_area_um2,5.3504e+06
kwango,die_area_um2,9.506e+06
kwango,excepted_endpoints,22775
kwango,exceptions,25
kwango,hold_slack_ns,0.038441
kwango,max_delays_ns,78.302
kwango,multicycles,3
kwango,period_ns,9.434
kwango,power_mw,60.35
kwango,setup_slack_ns,-0.262967
kwango,synth_cells,20445
kwango,timed_endpoints,48089
kwango,wire_length_um,2.5496e+06
kwango_eco1,bench_cell_rate_mcps,3.7037
kwango_eco1,cell_area_um2,697611
kwango_eco1,core_area_um2,5.3504e+06
kwango_eco1,die_area_um2,9.506e+06
kwango_eco1,excepted_endpoints,22775
kwango_eco1,exceptions,25
kwango_eco1,hold_slack_ns,0.038441
kwango_eco1,max_delays_ns,78.302
kwango_eco1,multicycles,3
kwango_eco1,period_ns,9.434
kwango_eco1,power_mw,60.3502
kwango_eco1,setup_slack_ns,-0.262967
kwango_eco1,synth_cells,20508
kwango_eco1,timed_endpoints,48089
kwango_eco1,wire_length_um,2.55038e+06
kwango_eco1_fast,power_mw,75.5171
kwango_eco1_slow,power_mw,48.2025
kwango_release12,bench_cell_rate_mcps,3.7037
kwango_release12,cell_area_um2,809943
kwango_release12,core_area_um2,5.48075e+06
kwango_release12,die_area_um2,9.506e+06
kwango_release12,excepted_endpoints,27437
kwango_release12,exceptions,25
kwango_release12,hold_slack_ns,0.064453
kwango_release12,max_delays_ns,78.302
kwango_release12,multicycles,3
kwango_release12,period_ns,9.434
kwango_release12,power_mw,63.3173
kwango_release12,setup_slack_ns,-0.256769
kwango_release12,synth_cells,22836
kwango_release12,timed_endpoints,55257
kwango_release12,wire_length_um,2.97378e+06
kwango_release12_fast,power_mw,79.1234
kwango_release12_slow,power_mw,50.9576
