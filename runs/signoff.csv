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
