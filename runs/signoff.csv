name,figure,value
salalah_pc,bench_block_cycles,1847
salalah_pc,bench_rf_entries,28
salalah_pc,block_cycles_allowed,2000
salalah_pc,block_cycles_margin,153
salalah_pc,cell_area_um2,10613.8
salalah_pc,core_area_um2,46047.7
salalah_pc,die_area_um2,48037.6
salalah_pc,excepted_endpoints,2018
salalah_pc,exceptions,8
salalah_pc,hold_slack_ns,0.006002
salalah_pc,max_delays_ns,6
salalah_pc,period_ns,1
salalah_pc,power_mw,82.9723
salalah_pc,setup_slack_ns,0.002972
salalah_pc,synth_cells,77152
salalah_pc,timed_endpoints,33313
salalah_pc,wire_length_um,565735
