name,figure,value
ccalf_stats,bench_ctu_cycles,4096
ccalf_stats,cell_area_um2,7717.81
ccalf_stats,core_area_um2,29296.8
ccalf_stats,die_area_um2,30807.1
ccalf_stats,excepted_endpoints,322
ccalf_stats,exceptions,9
ccalf_stats,hold_slack_ns,0.003531
ccalf_stats,max_delays_ns,0.952
ccalf_stats,period_ns,0.952
ccalf_stats,power_mw,49.55
ccalf_stats,setup_slack_ns,0.014255
ccalf_stats,synth_cells,49659
ccalf_stats,timed_endpoints,36025
ccalf_stats,wire_length_um,328392
ccalf_stats_eco1,bench_ctu_cycles,4096
ccalf_stats_eco1,cell_area_um2,7771.58
ccalf_stats_eco1,core_area_um2,29296.8
ccalf_stats_eco1,die_area_um2,30807.1
ccalf_stats_eco1,excepted_endpoints,322
ccalf_stats_eco1,exceptions,9
ccalf_stats_eco1,hold_slack_ns,0.001823
ccalf_stats_eco1,max_delays_ns,0.952
ccalf_stats_eco1,period_ns,0.952
ccalf_stats_eco1,power_mw,49.6514
ccalf_stats_eco1,setup_slack_ns,0.015791
ccalf_stats_eco1,synth_cells,49956
ccalf_stats_eco1,timed_endpoints,36090
ccalf_stats_eco1,wire_length_um,333971
