name,figure,value
link_port,bench_cycles,3535
link_port,bench_header_cycles_max,12
link_port,bench_port_flits_per_cycle_min,1
link_port,cell_area_um2,3091.19
link_port,core_area_um2,6429.2
link_port,die_area_um2,6802.44
link_port,excepted_endpoints,8
link_port,exceptions,5
link_port,hold_slack_ns,0.009366
link_port,period_ns,1.176
link_port,power_mw,30.8529
link_port,setup_slack_ns,0.013016
link_port,synth_cells,13782
link_port,timed_endpoints,19834
link_port,wire_length_um,140230
