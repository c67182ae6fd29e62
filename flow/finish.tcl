# Extraction and final reports

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/[expr {[info exists ::env(FINISH_START)] ? $::env(FINISH_START) : "5_route"}].odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Check the supplies and the placement
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose

# Save the layout and its netlist before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# Report timing at each repair corner with extracted wires
# Both corners share the session, so the summary lines give the worse of the two; the end
# reports are split by corner.
report_clock_skew > $reports/6_final_timing.rpt
report_worst_slack -max >> $reports/6_final_timing.rpt
report_tns >> $reports/6_final_timing.rpt
report_worst_slack -min >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay max -group_path_count 20 -format end >> $reports/6_final_timing.rpt
  report_checks -corner $corner_name -path_delay min -group_path_count 20 -format end >> $reports/6_final_timing.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/6_final_timing.rpt
report_design_area >> $reports/6_final_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
