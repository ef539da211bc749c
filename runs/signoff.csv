name,figure,value
rfib,bench_latency_cycles,274
rfib,bench_samples_per_cycle,8
rfib,cell_area_um2,1957.15
rfib,core_area_um2,157664
rfib,die_area_um2,158054
rfib,excepted_endpoints,2198
rfib,exceptions,19
rfib,hold_slack_ns,0.011813
rfib,max_delays_ns,11
rfib,period_ns,1
rfib,power_mw,354.742
rfib,setup_slack_ns,0.089618
rfib,synth_cells,11367
rfib,timed_endpoints,10043
rfib,wire_length_um,158976
rfib_lane,bench_latency_cycles,274
rfib_lane,bench_samples_per_cycle,8
rfib_lane,cell_area_um2,4440.28
rfib_lane,core_area_um2,31602.9
rfib_lane,die_area_um2,31997.6
rfib_lane,excepted_endpoints,0
rfib_lane,exceptions,1
rfib_lane,hold_slack_ns,0.012935
rfib_lane,period_ns,1
rfib_lane,power_mw,83.8027
rfib_lane,setup_slack_ns,0.028519
rfib_lane,synth_cells,26492
rfib_lane,timed_endpoints,23853
rfib_lane,wire_length_um,376210
