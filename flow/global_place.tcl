# Global placement and scan stitching

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/2_2_scan_swap.odb
source $::env(FLOW_DIR)/timing.tcl

# Place the cells, with timing and routability in view
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Stitch the scan chains over the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $results/3_1_global_place.odb
write_def $results/3_1_global_place.def

# Write the netlist with its chains for the equivalence check, without the taps
write_verilog -remove_cells [list $tap_master] $results/3_1_global_place.v

# Check constraints, macros and supplies
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
foreach miss $unmatched_queries {
  lappend failures "constraint matches nothing: $miss"
}

# Find unconstrained endpoints and other gaps in the constraints
# The report stays empty unless something is missing.
check_setup -verbose > $reports/3_1_check_setup.rpt
if {[file size $reports/3_1_check_setup.rpt] > 0} {
  lappend failures "constraints leave gaps, see $reports/3_1_check_setup.rpt"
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
