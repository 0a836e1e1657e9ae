name,figure,value
lzm_engine,bench_bytes_per_cycle,8
lzm_engine,bench_latency_cycles,9
lzm_engine,cell_area_um2,4963.63
lzm_engine,core_area_um2,20379.3
lzm_engine,die_area_um2,21032.5
lzm_engine,excepted_endpoints,0
lzm_engine,exceptions,2
lzm_engine,hold_slack_ns,0.007578
lzm_engine,period_ns,0.909
lzm_engine,power_mw,151.125
lzm_engine,setup_slack_ns,0.005208
lzm_engine,synth_cells,27608
lzm_engine,timed_endpoints,22446
lzm_engine,wire_length_um,419346
lzm_top,bench_bytes_per_cycle,32
lzm_top,cell_area_um2,3782.33
lzm_top,core_area_um2,139653
lzm_top,die_area_um2,141835
lzm_top,excepted_endpoints,0
lzm_top,exceptions,2
lzm_top,hold_slack_ns,0.011928
lzm_top,period_ns,0.909
lzm_top,power_mw,746.803
lzm_top,setup_slack_ns,0.021054
lzm_top,synth_cells,16963
lzm_top,timed_endpoints,16564
lzm_top,wire_length_um,440974
