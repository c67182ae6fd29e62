# Top global routing and repair

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set_mode func
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/torus_router/regions.tcl
source $::env(FLOW_DIR)/torus_router/repair_scope.tcl

# Repair with switching neighbours counted, which sign-off's timing leaves out
aim_at_crosstalk
quiet_noise_cures

# Space the clock and reset nets at twice the rule
source $::env(FLOW_DIR)/torus_router/spacing.tcl
space_clock_nets
space_reset_trees

# Route globally up to M7, over the partitions and around the PLL, whose abstracts block the layers below
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt

# Repair against the global routes, then route them again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold $hold_margin
add_scan_mode
estimate_parasitics -global_routing
repair_timing -setup
repair_hold $scan_hold_margin
settle_regions
detailed_placement
check_placement -verbose
space_reset_trees
global_route -verbose -congestion_report_file $reports/5_1_congestion.rpt

write_db $results/5_1_global_route.odb

# Report the timing against the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_global_route_timing.rpt
report_tns >> $reports/5_1_global_route_timing.rpt
report_worst_slack -min >> $reports/5_1_global_route_timing.rpt
foreach scene [concat $corners [lmap corner_name $corners {string cat scan_ $corner_name}]] {
  puts [format "scene %s: worst setup slack %.2f, worst hold slack %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_checks -scenes $scene -path_delay max -group_path_count 10 -format end >> $reports/5_1_global_route_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $reports/5_1_global_route_timing.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/5_1_global_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
