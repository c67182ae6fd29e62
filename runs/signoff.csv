name,figure,value
link_port,bench_cycles,3535
link_port,bench_header_cycles_max,12
link_port,bench_port_flits_per_cycle_min,1
link_port,cell_area_um2,3080.65
link_port,core_area_um2,6429.2
link_port,die_area_um2,6802.44
link_port,excepted_endpoints,8
link_port,exceptions,5
link_port,hold_slack_ns,0.009274
link_port,period_ns,1.176
link_port,power_mw,30.7352
link_port,setup_slack_ns,0.03161
link_port,synth_cells,13727
link_port,timed_endpoints,19834
link_port,wire_length_um,138902
link_port_950,bench_cycles,3623
link_port_950,bench_header_cycles_max,12
link_port_950,bench_port_flits_per_cycle_min,1
link_port_950,cell_area_um2,3162.29
link_port_950,core_area_um2,6429.2
link_port_950,die_area_um2,6802.44
link_port_950,excepted_endpoints,8
link_port_950,exceptions,5
link_port_950,hold_slack_ns,0.006938
link_port_950,period_ns,1.052
link_port_950,power_mw,34.0837
link_port_950,setup_slack_ns,0.004259
link_port_950,synth_cells,13828
link_port_950,timed_endpoints,19834
link_port_950,wire_length_um,137618
torus_router,bench_cycles,3535
torus_router,bench_header_cycles_max,12
torus_router,bench_port_flits_per_cycle_min,1
torus_router,cell_area_um2,8067.16
torus_router,core_area_um2,111552
torus_router,die_area_um2,113010
torus_router,excepted_endpoints,11430
torus_router,exceptions,14
torus_router,hold_slack_ns,0.007745
torus_router,max_delays_ns,11.176
torus_router,period_ns,10
torus_router,power_mw,204.755
torus_router,setup_slack_ns,0.035462
torus_router,synth_cells,34708
torus_router,timed_endpoints,40605
torus_router,wire_length_um,684354
torus_router_950,bench_cycles,3623
torus_router_950,bench_header_cycles_max,12
torus_router_950,bench_port_flits_per_cycle_min,1
torus_router_950,cell_area_um2,8137.74
torus_router_950,core_area_um2,111552
torus_router_950,die_area_um2,113010
torus_router_950,excepted_endpoints,11430
torus_router_950,exceptions,14
torus_router_950,hold_slack_ns,0.010758
torus_router_950,max_delays_ns,11.052
torus_router_950,period_ns,10
torus_router_950,power_mw,225.18
torus_router_950,setup_slack_ns,0.036084
torus_router_950,synth_cells,34865
torus_router_950,timed_endpoints,40605
torus_router_950,wire_length_um,694189
torus_router_eco1,bench_cycles,3535
torus_router_eco1,bench_header_cycles_max,12
torus_router_eco1,bench_port_flits_per_cycle_min,1
torus_router_eco1,cell_area_um2,7852.34
torus_router_eco1,core_area_um2,111552
torus_router_eco1,die_area_um2,113010
torus_router_eco1,excepted_endpoints,11267
torus_router_eco1,exceptions,14
torus_router_eco1,hold_slack_ns,0.00477
torus_router_eco1,max_delays_ns,11.176
torus_router_eco1,period_ns,10
torus_router_eco1,power_mw,206.006
torus_router_eco1,setup_slack_ns,0.047867
torus_router_eco1,synth_cells,33833
torus_router_eco1,timed_endpoints,40118
torus_router_eco1,wire_length_um,681295
