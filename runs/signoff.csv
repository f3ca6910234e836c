name,figure,value
bbm_channel,bench_nocache_rate_pct,86.4
bbm_channel,bench_remap_rate_pct,93.9
bbm_channel,bench_save_rate_pct,97.7
bbm_channel,cell_area_um2,315450
bbm_channel,core_area_um2,948946
bbm_channel,die_area_um2,990000
bbm_channel,excepted_endpoints,1014
bbm_channel,exceptions,14
bbm_channel,hold_slack_ns,0.00134
bbm_channel,max_delays_ns,10
bbm_channel,period_ns,10
bbm_channel,power_mw,20.8464
bbm_channel,setup_slack_ns,0.33845
bbm_channel,synth_cells,14416
bbm_channel,timed_endpoints,13605
bbm_channel,wire_length_um,1.13522e+06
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
