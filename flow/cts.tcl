# Clock tree and timing repair

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_2_place.odb
source $::env(FLOW_DIR)/timing.tcl

# Price clock wires on the layer the tree is routed on
# The kit's default clock wire value is nearly three times that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree with a bound on skew, since the port budgets count from the mean arrival
# A level may name the cells of its tree; else the tree builder picks them from the libraries.
set tree_options {}
if {[info exists clock_tree_buffers]} {
  lappend tree_options -buf_list $clock_tree_buffers
}
clock_tree_synthesis -max_skew $clock_max_skew {*}$tree_options
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree, so that port delays follow the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the scan enable, which both modes hold by case analysis, so that repair sees the slew on its tree
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold with a margin for the flat timing of both levels
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def

# Report the tree and the timing at the slow corner
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_timing.rpt
report_clock_latency >> $reports/4_cts_timing.rpt
report_worst_slack -max >> $reports/4_cts_timing.rpt
report_tns >> $reports/4_cts_timing.rpt
report_worst_slack -min >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
