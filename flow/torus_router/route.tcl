# Top detailed routing

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Route the saved placement globally again, which gives the same guides, then in detail
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/5_2_congestion.rpt

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 0

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def
