# Top repair and detailed placement

source $::env(FLOW_DIR)/torus_router/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_1_global_place.odb
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/torus_router/regions.tcl

# Place the spare groups over the strip above the partitions and over the arm
# The strip's box takes in the arm's foot. The PLL's halo and the blocks take none.
source $::env(FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partitions_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set partitions_top [expr {max($partitions_top, [[$inst getBBox] yMax])}]
  }
}
set notch_y [$die yMax]
set notch_x [$die xMin]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set margin [expr {round($core_margin * $dbu)}]
set strip_box [list [expr {[$die xMin] + $margin}] $partitions_top [expr {[$die xMax] - $margin}] [expr {$notch_y - $margin}]]
set arm_box [list [expr {$notch_x + $margin}] $notch_y [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set spare_boxes [lmap box [list $strip_box $arm_box] {lmap value $box {expr {double($value) / $dbu}}}]

# Place denser groups over the named register blocks, where most registers lie
# The box spans the 5th to the 95th percentile of their cells' places after global placement,
# so that a few cells pulled away by their nets do not stretch it.
set dense_boxes {}
if {[llength $spare_dense_modules] > 0} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach module $spare_dense_modules {
      if {[string match ${module}.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set dense_boxes [list [list [lindex $xs [expr {$count / 20}]] [lindex $ys [expr {$count / 20}]] \
    [lindex $xs [expr {$count * 19 / 20}]] [lindex $ys [expr {$count * 19 / 20}]]]]
  puts [format "spares: %d cells of %s in (%.1f %.1f %.1f %.1f)" $count $spare_dense_modules {*}[lindex $dense_boxes 0]]
  place_spare_groups $dense_boxes $spare_dense_pitch
}
place_spare_groups $spare_boxes "" $dense_boxes
global_connect

# Buffer every port, the link ports in the port strip, and give the buffers to their regions
# The forwarded clocks leave through buffers of their own, which the clock stage feeds.
set forwarded_clock_nets [get_nets -of_objects [get_ports clk_core_*]]
set_dont_touch $forwarded_clock_nets
buffer_ports -inputs -outputs
unset_dont_touch $forwarded_clock_nets
settle_regions

# Keep each port's buffer through every later repair: with its net held, a repair may size the
# buffer but neither take it out nor hang logic on the port's net. Unheld, setup repair took
# out the buffer of host_in1_valid, and sign-off found the port meeting logic directly.
# Clock ports, whose nets the clock stage feeds, and ports that buffer_ports left alone
# (those under case analysis) stay free.
set held_ports 0
set free_ports {}
set clock_port_nets [concat ref_clk [lmap net $forwarded_clock_nets {get_full_name $net}]]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getName] in $clock_port_nets} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  } else {
    lappend free_ports [$bterm getName]
  }
}
puts "place: $held_ports port buffers held, [llength $free_ports] ports without one: [lrange $free_ports 0 9]"

# Repair slew, capacitance and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup

# Legalize, with the new cells in their regions
settle_regions
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement

# Repair what legalization carried over the limits
estimate_parasitics -placement
repair_design
settle_regions
detailed_placement
check_placement -verbose

# Check that the legal rows reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_2_place.odb
write_def $results/3_2_place.def

# Measure the L-shaped core and its rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
foreach point $core_points next [concat [lrange $core_points 1 end] [lrange $core_points 0 0]] {
  set core_area [expr {$core_area + (double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]) / 2}]
}
set core_area [expr {abs($core_area) / ($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Count cells and area by kind
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0 flops 0 buffers 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set kind taps
  } else {
    set kind cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      dict incr counts buffers
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set standard_area [expr {[dict get $areas cells] + [dict get $areas taps]}]

# Report area and timing at the slow corner
estimate_parasitics -placement
set report [open $reports/3_2_place_area.rpt w]
puts $report [format "core_area_um2 %.2f" $core_area]
puts $report [format "row_area_um2 %.2f" $row_area]
dict for {kind area} $areas {
  puts $report [format "%s_area_um2 %.2f" $kind $area]
}
puts $report [format "utilization_pct %.2f" [expr {100 * ($standard_area + [dict get $areas macros]) / $core_area}]]
puts $report [format "row_utilization_pct %.2f" [expr {100 * $standard_area / $row_area}]]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
puts [format "place: %d cells, %.1f%% of the rows and %.1f%% of the core with the partitions" \
  [dict get $counts cells] [expr {100 * $standard_area / $row_area}] [expr {100 * ($standard_area + [dict get $areas macros]) / $core_area}]]

report_worst_slack -max > $reports/3_2_place_timing.rpt
report_tns >> $reports/3_2_place_timing.rpt
report_worst_slack -min >> $reports/3_2_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_2_place_timing.rpt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/3_2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $reports/3_2_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/3_2_place_timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
