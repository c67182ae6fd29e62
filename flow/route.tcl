# Global and detailed routing

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Free the scan enable, which both modes hold by case analysis, so that repair sees the slew on its tree
unset_case_analysis [get_ports scan_en]

# Route globally, leaving room on every layer for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt

# Repair against the global routes, then route them again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 0

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def
