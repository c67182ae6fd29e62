# Top extraction and final reports

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Draw the notch's pins out to its edges
# They stood notch_pin_inset inside the edges while the router worked. Each pin's shape, and a
# patch of metal from the pin's outer end, now reach the edge, where the block in the notch
# meets it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round($notch_pin_inset * $dbu)}]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set drawn 0
set unwired 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set half [expr {[$layer getWidth] / 2}]
      if {$y1 == $notch_y - $inset && $x1 <= $notch_x} {
        set stub [list [expr {($x0 + $x1) / 2}] $y1 [expr {-$half}] 0 $half [expr {$notch_y - $y1}]]
        set y1 $notch_y
      } elseif {$x0 == $notch_x + $inset && $y0 >= $notch_y} {
        set stub [list $x0 [expr {($y0 + $y1) / 2}] [expr {$notch_x - $x0}] [expr {-$half}] 0 $half]
        set x0 $notch_x
      } else {
        continue
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      incr drawn

      # Unread inputs have no wire to carry on
      set wire [[$bterm getNet] getWire]
      if {$wire eq "NULL"} {
        incr unwired
        continue
      }
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint {*}[lrange $stub 0 1]
      $encoder addRect {*}[lrange $stub 2 5]
      $encoder end
    }
  }
}
if {$drawn == 0} {
  error "finish: no pin stands $notch_pin_inset um inside the notch's edges"
}
puts "finish: $drawn pins drawn out to the notch's edges, $unwired of them on unread inputs without a wire"

# Check the supplies, the PLL's own among them, and the placement
foreach net_name {VDD VSS VDDA VSSA} {
  check_power_grid -net $net_name
}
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
report_clock_latency >> $reports/6_final_timing.rpt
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
