# Timing ECO on the routed partition

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Time the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
puts [format "eco: before, worst setup slack %.2f, worst hold slack %.2f" [worst_slack -max] [worst_slack -min]]

# Repair what the routed wires miss, then route the changed nets again
# Hold takes half the placement's margin here, as at the top: the rest was for the routes'
# estimate, and where hold is short of the full margin its repair only trades setup away.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 0
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# Time the repaired wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
puts [format "eco: after, worst setup slack %.2f, worst hold slack %.2f" [worst_slack -max] [worst_slack -min]]
