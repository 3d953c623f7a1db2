name,figure,value
fwd_port,bench_port_flits_per_cycle,1
fwd_port,cell_area_um2,5866.02
fwd_port,core_area_um2,10930.1
fwd_port,die_area_um2,11138.7
fwd_port,excepted_endpoints,1668
fwd_port,exceptions,20
fwd_port,hold_slack_ns,0.010636
fwd_port,max_delays_ns,6.13
fwd_port,period_ns,0.85
fwd_port,power_mw,45.45
fwd_port,setup_slack_ns,0.014634
fwd_port,synth_cells,24514
fwd_port,timed_endpoints,39266
fwd_port,wire_length_um,243267
fwd_top,bench_port_flits_per_cycle,1
fwd_top,cell_area_um2,11884.9
fwd_top,core_area_um2,148819
fwd_top,die_area_um2,152211
fwd_top,excepted_endpoints,4576
fwd_top,exceptions,25
fwd_top,hold_slack_ns,0.004883
fwd_top,max_delays_ns,8.955
fwd_top,period_ns,0.85
fwd_top,power_mw,477.406
fwd_top,setup_slack_ns,0.075798
fwd_top,synth_cells,60682
fwd_top,timed_endpoints,75662
fwd_top,wire_length_um,1.07536e+06
