# Repair and detailed placement

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_1_global_place.odb
source $::env(FLOW_DIR)/timing.tcl

# Place the spare groups over the core, ahead of the repairs and legalization
source $::env(FLOW_DIR)/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_spare_groups [list [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]]
global_connect

# Buffer the ports, so that each pin of the partition sees one known cell
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, the scan enable's tree among them
# The scan enable is held by case analysis in both modes, so its net is repaired only on request.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Check that the legal rows reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_2_place.odb
write_def $results/3_2_place.def

# Report area and timing at the slow corner
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set counts [dict create cells 0 taps 0 macros 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
}
set report [open $reports/3_2_place_area.rpt w]
puts $report [format "core_area_um2 %.2f" $core_area]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $cell_area / $core_area}]]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report

report_worst_slack -max > $reports/3_2_place_timing.rpt
report_tns >> $reports/3_2_place_timing.rpt
report_worst_slack -min >> $reports/3_2_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_2_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/3_2_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/3_2_place_timing.rpt
report_worst_slack -max
report_tns
