# Top clock tree and timing repair

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_2_place.odb
set_mode func
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/torus_router/regions.tcl
release_regions

# Price clock wires on the layer the tree is routed on
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees below the trunk's end and below ref_clk
# The partitions' clock pins wait for branches of their own.
source $::env(FLOW_DIR)/torus_router/partition_clock.tcl
detach_partition_clocks
detach_forwarded_clocks
detach_test_clock_inputs
build_clock_trunk
clock_tree_synthesis -max_skew $clock_max_skew {*}[expr {[llength $clock_tree_buffers] ? [list -buf_list $clock_tree_buffers] : {}}]
repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree, so that port delays follow the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed the partitions' clock pins, each delayed to even the hold slack of its link ports
build_partition_clocks
balance_management_test_path
build_forwarded_clocks
protect_clock_nets

# Space the hand-built clock nets at twice the rule, as the tree builder spaces its root nets
source $::env(FLOW_DIR)/torus_router/spacing.tcl
space_clock_nets

# Order each chain segment by clock leaf, so that most shift hops stay under one leaf
source $::env(FLOW_DIR)/torus_router/scan_reorder.tcl
reorder_scan_chains
source $::env(FLOW_DIR)/torus_router/repair_scope.tcl

# Repair the functional mode, with a hold margin for the flat timing of both levels
repair_timing -setup
repair_hold $hold_margin

# Add scan shift and repair what it misses
# Its chain paths stay inside the top, so the flat timing margin would only pad them.
add_scan_mode
estimate_parasitics -placement
repair_timing -setup
repair_hold $scan_hold_margin

# Legalize, with the new cells in their regions
settle_regions
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def

# Report the trees and the timing
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_timing.rpt
report_clock_latency >> $reports/4_cts_timing.rpt
report_worst_slack -max >> $reports/4_cts_timing.rpt
report_tns >> $reports/4_cts_timing.rpt
report_worst_slack -min >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
foreach scene [concat $corners [lmap corner_name $corners {string cat scan_ $corner_name}]] {
  puts [format "scene %s: worst setup slack %.2f, worst hold slack %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_checks -scenes $scene -path_delay max -group_path_count 20 -format end >> $reports/4_cts_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 20 -format end >> $reports/4_cts_timing.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
