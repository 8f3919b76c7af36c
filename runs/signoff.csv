name,figure,value
pme_engine,bench_box_cycles,4181
pme_engine,bench_half_rate_end_ns,21906
pme_engine,bench_half_rate_start_ns,18114.9
pme_engine,bench_idle_end_ns,23731
pme_engine,bench_idle_start_ns,18271
pme_engine,bench_share_cycles,1060
pme_engine,bench_sweep_end_ns,22233.6
pme_engine,bench_sweep_start_ns,19339.8
pme_engine,cell_area_um2,18209.2
pme_engine,core_area_um2,50091
pme_engine,die_area_um2,50582.6
pme_engine,excepted_endpoints,374
pme_engine,exceptions,16
pme_engine,hold_slack_ns,-0.002133
pme_engine,max_delays_ns,0.909
pme_engine,period_ns,0.909
pme_engine,power_mw,114.114
pme_engine,setup_slack_ns,-0.025096
pme_engine,synth_cells,127411
pme_engine,timed_endpoints,64474
pme_engine,wire_length_um,1.05442e+06
