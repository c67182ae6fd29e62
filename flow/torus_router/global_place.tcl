# Top global placement and scan stitching

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/2_2_scan_swap.odb
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# Return the swapped flops to the hub and arm regions
# The scan swap makes each flop anew, outside the group that the floorplan gave it.
set regrouped 0
foreach {region modules} [list hub $hub_modules arm $arm_modules] {
  set group [$block findGroup $region]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach module $modules {
      if {[string match $module.* [$inst getName]]} {
        $group addInst $inst
        incr regrouped
        break
      }
    }
  }
}
puts "global_place: $regrouped swapped flops back in their regions"

# Block part of the hub's south band, above the partitions that the settings name
set south_blockage ""
if {[llength $hub_south_blockage] > 0} {
  lassign $hub_south_blockage blockage_partitions blockage_height blockage_density
  set dbu [$block getDbUnitsPerMicron]
  set blockage_left [lmap name $blockage_partitions {[[$block findInst $name] getBBox] xMin}]
  set blockage_right [lmap name $blockage_partitions {[[$block findInst $name] getBBox] xMax}]
  set hub_bottom [[lindex [[[$block findGroup hub] getRegion] getBoundaries] 0] yMin]
  set blockage_box [list [expr {double([tcl::mathfunc::min {*}$blockage_left]) / $dbu}] [expr {double($hub_bottom) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$blockage_right]) / $dbu}] [expr {double($hub_bottom) / $dbu + $blockage_height}]]
  set south_blockage [create_blockage -region $blockage_box -max_density $blockage_density]
  puts [format "global_place: blockage at %s%% over the hub's south band (%.2f %.2f %.2f %.2f)" $blockage_density {*}$blockage_box]
}

# Place the cells, with timing and routability in view
# The placer is kept from buffering, since its buffers would join no region and be pushed out of
# the hub. Repair follows in the next stage.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Remove the blockage, which serves global placement alone
if {$south_blockage ne ""} {
  odb::dbBlockage_destroy $south_blockage
}

# Stitch the scan chains over the placement
source $::env(FLOW_DIR)/torus_router/scan_stitch.tcl

write_db $results/3_1_global_place.odb
write_def $results/3_1_global_place.def

# Write the netlist with its chains for the equivalence check, without the taps
write_verilog -remove_cells [list $tap_master] $results/3_1_global_place.v

# Check constraints, macros and supplies
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
foreach miss $unmatched_queries {
  lappend failures "constraint matches nothing: $miss"
}

# Find unconstrained endpoints and other gaps in the constraints
# The forwarded clocks leave as generated clocks and the reset pins are bounded by a maximum
# delay, so neither has a port delay. Every other name in the report is a gap.
check_setup -verbose > $reports/3_1_check_setup.rpt
set expected $asynchronous_inputs
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend expected [get_full_name $source]
  }
}
set channel [open $reports/3_1_check_setup.rpt]
set gaps {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {[string match "Warning:*" $line] || $name eq "" || $name in $expected} {
    continue
  }
  lappend gaps $name
}
close $channel
if {[llength $gaps] > 0} {
  lappend failures "constraints leave [llength $gaps] gaps ([lrange $gaps 0 4]), see $reports/3_1_check_setup.rpt"
}

# Check the macros: fixed, inside the die, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no supply net"
}

foreach failure $failures {
  puts "global_place: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "global_place: [llength $failures] checks failed"
}
puts "global_place: constraints, macros and supplies pass"
