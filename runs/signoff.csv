name,figure,value
bbm_channel,bench_nocache_rate_pct,86.4
bbm_channel,bench_remap_rate_pct,93.9
bbm_channel,bench_save_rate_pct,97.7
bbm_channel,cell_area_um2,333347
bbm_channel,core_area_um2,978600
bbm_channel,die_area_um2,1.02e+06
bbm_channel,excepted_endpoints,518
bbm_channel,exceptions,10
bbm_channel,hold_slack_ns,-0.000692
bbm_channel,max_delays_ns,10
bbm_channel,period_ns,10
bbm_channel,power_mw,22.8494
bbm_channel,setup_slack_ns,0.234234
bbm_channel,synth_cells,14416
bbm_channel,timed_endpoints,13605
bbm_channel,wire_length_um,1.15484e+06
