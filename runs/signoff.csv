name,figure,value
bbm_channel,bench_nocache_rate_pct,86.4
bbm_channel,bench_open_blocks,40
bbm_channel,bench_remap_rate_pct,93.8
bbm_channel,bench_save_rate_pct,97.7
bbm_channel,cell_area_um2,322252
bbm_channel,core_area_um2,967480
bbm_channel,die_area_um2,1.0089e+06
bbm_channel,excepted_endpoints,1010
bbm_channel,exceptions,14
bbm_channel,hold_slack_ns,0.045009
bbm_channel,max_delays_ns,10
bbm_channel,period_ns,10
bbm_channel,power_mw,20.9182
bbm_channel,setup_slack_ns,0.389567
bbm_channel,synth_cells,14494
bbm_channel,timed_endpoints,13637
bbm_channel,wire_length_um,1.15777e+06
bbm_channel-timeout,bench_nocache_rate_pct,86.4
bbm_channel-timeout,bench_remap_rate_pct,93.9
bbm_channel-timeout,bench_save_rate_pct,97.7
bbm_channel-timeout,cell_area_um2,316127
bbm_channel-timeout,core_area_um2,948946
bbm_channel-timeout,die_area_um2,990000
bbm_channel-timeout,excepted_endpoints,1014
bbm_channel-timeout,exceptions,14
bbm_channel-timeout,hold_slack_ns,0.031601
bbm_channel-timeout,max_delays_ns,10
bbm_channel-timeout,period_ns,10
bbm_channel-timeout,power_mw,20.8589
bbm_channel-timeout,setup_slack_ns,0.106232
bbm_channel-timeout,start_cells_moved_unresized,0
bbm_channel-timeout,synth_cells,14357
bbm_channel-timeout,timed_endpoints,13605
bbm_channel-timeout,wire_length_um,1.19375e+06
bbm_top,bench_nocache_rate_pct,86.4
bbm_top,bench_remap_rate_pct,93.9
bbm_top,bench_save_rate_pct,97.7
bbm_top,cell_area_um2,440945
bbm_top,core_area_um2,7.14315e+06
bbm_top,die_area_um2,7.266e+06
bbm_top,excepted_endpoints,374
bbm_top,exceptions,14
bbm_top,hold_slack_ns,-1.50721
bbm_top,max_delays_ns,10
bbm_top,period_ns,10
bbm_top,power_mw,112.65
bbm_top,setup_slack_ns,0.350016
bbm_top,synth_cells,19810
bbm_top,timed_endpoints,21920
bbm_top,wire_length_um,3.27274e+06
bbm_top-timeout,bench_nocache_rate_pct,86.4
bbm_top-timeout,bench_remap_rate_pct,93.9
bbm_top-timeout,bench_save_rate_pct,97.7
bbm_top-timeout,cell_area_um2,440945
bbm_top-timeout,core_area_um2,7.14315e+06
bbm_top-timeout,die_area_um2,7.266e+06
bbm_top-timeout,excepted_endpoints,374
bbm_top-timeout,exceptions,14
bbm_top-timeout,hold_slack_ns,-1.50894
bbm_top-timeout,max_delays_ns,10
bbm_top-timeout,period_ns,10
bbm_top-timeout,power_mw,112.7
bbm_top-timeout,setup_slack_ns,0.350016
bbm_top-timeout,synth_cells,19810
bbm_top-timeout,timed_endpoints,21920
bbm_top-timeout,wire_length_um,3.27274e+06
