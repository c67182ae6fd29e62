# Link port floorplan

source $::env(FLOW_DIR)/link_port/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Sum the cell area of the netlist, SRAMs included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  }
}

# Size the outline from the cell area
# The core is the outline less a margin on each side: (w - 2m)(a w - 2m) = area / utilization.
set core_target [expr {$cell_area / $utilization}]
set a $aspect_ratio
set m $core_margin
set width [expr {(2 * $m * (1 + $a) + sqrt(pow(2 * $m * (1 + $a), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]

# Snap the width to whole sites and the height to whole rows
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [$site_master getWidth]
set row_dbu [$site_master getHeight]
set row_height [expr {double($row_dbu) / $dbu}]
for {set step $site_width} {fmod($a * $step, $row_dbu) != 0} {incr step $site_width} {}
set width [expr {round($width * $dbu / $step) * $step / double($dbu)}]
set height [expr {$a * $width}]
set core_width [expr {$width - 2 * $m}]
set core_height [expr {$height - 2 * $m}]
set core_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cell area %.1f um2 (SRAMs %.1f), outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $width $height $core_width $core_height [expr {100 * $core_utilization}]]

# Keep the sizing basis with the design, for the floorplan check
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area

# Make the rows and tracks
set die [lmap value [list 0 0 $width $height] {format %.3f $value}]
set core [lmap value [list $m $m [expr {$width - $m}] [expr {$height - $m}]] {format %.3f $value}]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs against the side edges
# The kit's SRAM pins lie on the cell's west edge, so the east copy stays R0 and the west copy is
# mirrored (MY): both then face their pins toward the centre.
proc place_sram_pair {block master_name y_centre core_left core_right row_height dbu} {
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pair [$inst getName]
    }
  }
  set pair [lsort $pair]
  if {[llength $pair] != 2} {
    error "floorplan: expected two $master_name SRAMs, found [llength $pair]"
  }
  set master [[$block findInst [lindex $pair 0]] getMaster]
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set rows [expr {round(($y_centre - $sram_height / 2 - [lindex $core_left 1]) / $row_height)}]
  set y [expr {[lindex $core_left 1] + $rows * $row_height}]
  place_macro -macro_name [lindex $pair 0] -location [list [lindex $core_left 0] $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
  foreach name $pair {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f, %.3f) %s" $master_name $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
set core_left [list $m $m]
set core_right [expr {$width - $m}]
place_sram_pair $block $north_sram [expr {$m + 0.75 * $core_height}] $core_left $core_right $row_height $dbu
place_sram_pair $block $south_sram [expr {$m + 0.25 * $core_height}] $core_left $core_right $row_height $dbu

# Insert taps and cut the rows around the SRAMs
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# Build the power grid
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}
if {[llength $sram_m5_strap] > 0} {
  add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
  add_pdn_connect -grid sram -layers {M2 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
pdngen

# Sort the signal pins onto the north and south edges
set north_pins {}
set south_pins {}
set unsorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side unsorted
  foreach prefix $north_prefixes {
    if {[string match $prefix* $name]} {
      set side north_pins
    }
  }
  foreach prefix $south_prefixes {
    if {[string match $prefix* $name]} {
      set side south_pins
    }
  }
  lappend $side $name
}
if {[llength $unsorted] > 0} {
  error "floorplan: [llength $unsorted] signal pins match no edge: [lrange $unsorted 0 9]"
}
puts "floorplan: [llength $north_pins] pins north, [llength $south_pins] pins south"
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Place the pins against a trial placement of the cells
# The trial is dropped afterwards, so that placement starts from the floorplan alone.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks \
  -corner_avoidance $pin_corner_avoidance
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}

# Report the floorplan
set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "outline_um %.3f %.3f" $width $height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "sram_area_um2 %.3f" $sram_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $core_utilization}]]
close $report

# Save the floorplan and its abstract
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
write_abstract_lef -bloat_occupied_layers $results/2_1_floorplan.lef
