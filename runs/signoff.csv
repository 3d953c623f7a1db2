name,figure,value
fwd_port,bench_port_flits_per_cycle,1
fwd_port,cell_area_um2,5859.63
fwd_port,core_area_um2,10786.9
fwd_port,die_area_um2,10994
fwd_port,excepted_endpoints,1668
fwd_port,exceptions,20
fwd_port,hold_slack_ns,0.00381
fwd_port,max_delays_ns,6.13
fwd_port,period_ns,0.85
fwd_port,power_mw,45.4187
fwd_port,setup_slack_ns,0.027724
fwd_port,synth_cells,24590
fwd_port,timed_endpoints,39254
fwd_port,wire_length_um,244728
fwd_top,bench_port_flits_per_cycle,1
fwd_top,cell_area_um2,12078.2
fwd_top,core_area_um2,147330
fwd_top,die_area_um2,150706
fwd_top,excepted_endpoints,4576
fwd_top,exceptions,25
fwd_top,hold_slack_ns,0.006506
fwd_top,max_delays_ns,8.955
fwd_top,period_ns,0.85
fwd_top,power_mw,476.048
fwd_top,setup_slack_ns,0.084004
fwd_top,synth_cells,60682
fwd_top,timed_endpoints,75662
fwd_top,wire_length_um,1.08773e+06
