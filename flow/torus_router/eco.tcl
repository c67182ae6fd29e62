# Top timing ECO on the routed layout

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_route.odb
set_mode func
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/torus_router/regions.tcl
source $::env(FLOW_DIR)/torus_router/repair_scope.tcl

# Repair with switching neighbours counted, which sign-off's timing leaves out
aim_at_crosstalk
quiet_noise_cures

# Hold the register port's inputs from the ref_clk edge at the pin (design review, K7)
# The constraints count the port's earliest input delay from the management clock's mean
# arrival at the registers, some 140 ps after that edge at SS. A master on the same reference
# clock launches at the edge, so the ECO pads these inputs until a value may arrive at the pin
# right after it. This only tightens the specification's budget, which the constraints keep.
# It is done here alone, on the routed layout, so that the earlier stages stay as they were.
set_input_delay -clock clk_mgmt -min 0 [get_ports -filter "direction == input" reg_*]
add_scan_mode

# Hold the chain inputs earlier in shift, where the settings ask for it
# This too only tightens the constraints' earliest delay, and only in the scan mode.
if {$eco_scan_input_early > 0} {
  set_mode scan
  set_input_delay {*}[at_mean_arrival clk_scan] -min [expr {-$eco_scan_input_early}] [get_ports scan_in*]
  set_mode func
}

# Time the routed wires
# The extraction alone leaves the timer's wires unannotated once several scenes are defined,
# so it is written out and read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef -keep_capacitive_coupling $results/5_route.spef
foreach scene [concat $corners [lmap corner_name $corners {string cat scan_ $corner_name}]] {
  puts [format "eco: before, scene %s: worst setup slack %.2f, worst hold slack %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair what the routed wires miss, then route the changed nets again
# Fill leaves the rows first, and comes back once the cells have moved.
remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/torus_router/partition_clock.tcl
rebalance_partition_taps

# Repair the test-mode and scan-enable trees with no constant on them
# Sign-off judges slew on these nets as if they switched, while a constant from the case
# analysis stops the timer's slews at them, so repair sees them only with it lifted.
foreach mode {func scan} {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_mode scan
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_mode func
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
# Hold padding follows the setup repair and can take a path with a narrow window between its
# setup and hold back below the setup margin. Where the grade's settings ask for it, a second
# setup pass sizes cells on such paths and removes no buffer, so the hold cells stay.
if {[info exists eco_setup_after_hold] && $eco_setup_after_hold} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/torus_router/spacing.tcl
space_reset_trees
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
foreach scene [concat $corners [lmap corner_name $corners {string cat scan_ $corner_name}]] {
  puts [format "eco: after, scene %s: worst setup slack %.2f, worst hold slack %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
