name,figure,value
gftt,bench_cycles,100180
gftt,bench_pixel_cycles_pct,98.127
gftt,cell_area_um2,7942.98
gftt,core_area_um2,41858.1
gftt,die_area_um2,44085.9
gftt,excepted_endpoints,230
gftt,exceptions,11
gftt,hold_slack_ns,0.010942
gftt,max_delays_ns,11.176
gftt,period_ns,1.176
gftt,power_mw,77.1584
gftt,setup_slack_ns,0.048155
gftt,synth_cells,53392
gftt,timed_endpoints,47143
gftt,wire_length_um,362352
