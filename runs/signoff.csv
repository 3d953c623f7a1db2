name,figure,value
fwd_port,bench_port_flits_per_cycle,1
fwd_port,cell_area_um2,6738.82
fwd_port,core_area_um2,12244.9
fwd_port,die_area_um2,12465.6
fwd_port,excepted_endpoints,1644
fwd_port,exceptions,20
fwd_port,hold_slack_ns,0.005267
fwd_port,max_delays_ns,6.13
fwd_port,period_ns,0.85
fwd_port,power_mw,56.2608
fwd_port,setup_slack_ns,0.030395
fwd_port,synth_cells,30751
fwd_port,timed_endpoints,39318
fwd_port,wire_length_um,274487
fwd_top,bench_port_flits_per_cycle,1
fwd_top,cell_area_um2,11665.6
fwd_top,core_area_um2,162612
fwd_top,die_area_um2,166154
fwd_top,excepted_endpoints,4576
fwd_top,exceptions,25
fwd_top,hold_slack_ns,0.002267
fwd_top,max_delays_ns,8.955
fwd_top,period_ns,0.85
fwd_top,power_mw,563.135
fwd_top,setup_slack_ns,0.084451
fwd_top,synth_cells,58924
fwd_top,timed_endpoints,72510
fwd_top,wire_length_um,1.09581e+06
