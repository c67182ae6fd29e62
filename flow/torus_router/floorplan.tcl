# Top floorplan

source $::env(FLOW_DIR)/torus_router/settings.tcl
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in microns down to a multiple of a step in microns
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Take the sizes from the partition's outline and the PLL
set partition_master [$db findMaster $partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set pll_master [$db findMaster $pll]
set pll_width [expr {double([$pll_master getWidth]) / $dbu}]
set pll_height [expr {double([$pll_master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Find the steps that keep the blocks' pins on the top's tracks
# The partitions' pins lie on M5 tracks and the PLL's on M4 tracks, both 48 nm apart, so each
# block moves in steps that are whole sites or rows and whole tracks alike.
proc common_step {a b} {
  set x [expr {round($a * 1000)}]
  set y [expr {round($b * 1000)}]
  set product [expr {$x * $y}]
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$product / $x / 1000.0}
}
set block_step_x [common_step $site_width $track_pitch]
set block_step_y [common_step $row_height $track_pitch]

# Lay out the L: partitions along the south edge, the strip above them, the arm over the east end
# The channel is rounded up to the next step, so that it never comes out narrower than set. The
# bar ends at the last partition's east edge, and the arm rises from the strip above it.
set pitch [expr {ceil(($partition_width + $channel_width) / $block_step_x - 1e-6) * $block_step_x}]
set partitions_right [expr {5 * $pitch + $partition_width}]
set width [snap $partitions_right $site_width]
set arm_left [snap [expr {$width - $arm_width}] $site_width]
set bar_height [snap [expr {$port_strip + $partition_height + $strip_height}] $row_height]
set height [snap [expr {$bar_height + $arm_rise}] $row_height]
set m $core_margin
set die [list 0 0 $width 0 $width $height $arm_left $height $arm_left $bar_height 0 $bar_height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$height - $m}] \
  [expr {$arm_left + $m}] [expr {$height - $m}] [expr {$arm_left + $m}] [expr {$bar_height - $m}] \
  $m [expr {$bar_height - $m}]]
set die [lmap value $die {format %.3f $value}]
set core [lmap value $core {format %.3f $value}]
puts [format "floorplan: partition %.2f x %.2f um, bar %.2f x %.2f um, arm %.2f x %.2f um above it, die box %.2f x %.2f um" \
  $partition_width $partition_height $width $bar_height [expr {$width - $arm_left}] [expr {$height - $bar_height}] $width $height]

# Make the rows and tracks
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Place the partitions west to east, over the port strip along the south edge
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne [lsort $partition_order]} {
  error "floorplan: partitions [lsort $partitions] differ from $partition_order"
}

# The partitions and the PLL reach the die edge, outside the core margin, so they are placed by
# the database rather than by the macro placer, which keeps to the core.
proc place_block {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $y]
}
set index 0
foreach name $partition_order {
  place_block [$block findInst $name] [expr {$index * $pitch}] $port_strip
  incr index
}

# Place the PLL against the east edge in the arm, with a halo free of cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pll} {
    set pll_inst $inst
  }
}
set pll_x [expr {$width - $pll_width}]
set pll_y [snap [expr {$bar_height + ($height - $bar_height - $pll_height) / 2}] $block_step_y]
place_block $pll_inst $pll_x $pll_y
set halo_box [list [expr {$pll_x - $pll_halo}] [expr {$pll_y - $pll_halo}] $width [expr {$pll_y + $pll_height + $pll_halo}]]
create_blockage -region $halo_box

# Insert taps, cutting the rows out of the channels and the PLL halo
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# Keep the hub at the strip's middle, between yp and yn, and the register and clock logic in the arm
# Synthesis keeps module names on registers alone. Another cell joins the module of the first
# register that it feeds, or else of the first that feeds it, so that each region is sized for,
# and holds, its logic too. The placer keeps cells of no group out of a region, so a cell that
# belongs to no region would be pushed outside it.
proc module_of {inst} {
  global cell_modules
  set name [$inst getName]
  if {[info exists cell_modules($name)]} {
    return $cell_modules($name)
  }
  set cell_modules($name) ""
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> module]} {
    set cell_modules($name) $module
    return $module
  }
  set module ""
  foreach direction {output input} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != ($direction eq "output")} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other isOutputSignal] == ($direction eq "output") || [[$other_inst getMaster] isBlock]} {
          continue
        }
        set module [module_of $other_inst]
        if {$module ne ""} {
          break
        }
      }
      if {$module ne ""} {
        break
      }
    }
    if {$module ne ""} {
      break
    }
  }
  set cell_modules($name) $module
  return $module
}
proc instances_of {block modules} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [module_of $inst] in $modules} {
      lappend found $inst
    }
  }
  return $found
}
proc make_region {block name box instances} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "floorplan: region %s (%.1f %.1f %.1f %.1f) holds %d cells" $name {*}$box [llength $instances]]
}
set hub_cells [instances_of $block $hub_modules]
set hub_area 0.0
foreach inst $hub_cells {
  set master [$inst getMaster]
  set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set hub_bottom [expr {$port_strip + $partition_height + $macro_row_halo}]
set hub_top [expr {$bar_height - $m}]
set hub_width [expr {$hub_area / $hub_density / ($hub_top - $hub_bottom)}]
set yp_right [expr {2 * $pitch + $partition_width}]
set yn_left [expr {3 * $pitch}]
set hub_centre [expr {($yp_right + $yn_left) / 2}]
set hub_box [list [snap [expr {$hub_centre - $hub_width / 2}] $site_width] $hub_bottom \
  [snap [expr {$hub_centre + $hub_width / 2}] $site_width] $hub_top]
make_region $block hub $hub_box $hub_cells
make_region $block arm [list [expr {$arm_left + $m}] $hub_bottom [expr {$width - $m}] [expr {$height - $m}]] \
  [instances_of $block $arm_modules]

# Build the power grid
# The straps run up to M9, which bumps on a regular pitch feed; the partitions join it from
# their M6 pins through M7. The PLL takes its own supply straight from the bumps above it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [$pll_inst getName] -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern [$pll_inst getName] -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
define_pdn_grid -name pll -macro -instances ^[$pll_inst getName]\$ -voltage_domains CORE \
  -halo [lrepeat 4 $pll_halo]
pdngen

# Give the PLL's analog supply pins where its two bumps land on its own M9 strips. The VDDA
# bump sits a quarter pitch north of the PLL's middle and the VSSA bump a quarter pitch south,
# so that the rows stand half a pitch apart as the core rows do. Each lands through a via bar
# at its edge nearest the PLL's middle, which keeps the longest run of strip from a landing as
# short as the rows allow. Current to the rest of each strip runs through its metal, where the
# drop can be measured.
set m9 [[ord::get_db_tech] findLayer M9]
set pll_box [$pll_inst getBBox]
set pll_middle [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
foreach net_name {VDDA VSSA} row [list [expr {$bump_pitch / 4}] [expr {-$bump_pitch / 4}]] {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  set inner [expr {$row > 0 ? $row - $bump_size / 2 : $row + $bump_size / 2}]
  set outer [expr {$row > 0 ? $inner + $pll_landing : $inner - $pll_landing}]
  set y0 [expr {$pll_middle + round(min($inner, $outer) * $dbu)}]
  set y1 [expr {$pll_middle + round(max($inner, $outer) * $dbu)}]
  foreach mpin [[[$pll_inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_box [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$pll_inst getTransform] apply $pin_box
      if {$y0 < [$pin_box yMin] || $y1 > [$pin_box yMax]} {
        error "floorplan: the $net_name bump row leaves the PLL's strip at [$pin_box yMin] to [$pin_box yMax]"
      }
      odb::dbBox_create $bpin $m9 [$pin_box xMin] $y0 [$pin_box xMax] $y1
    }
  }
  $bpin setPlacementStatus FIRM
}

# Place the link pins on the die's south edge, straight below the partitions' south pins
# Each port gets a buffer in the port strip between the two.
set tech [ord::get_db_tech]
set placed [dict create]
set partition_bottom [expr {round($port_strip * $dbu)}]
foreach name $partition_order {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $partition_bottom} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $port -layer [$layer getName] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box dy] / 2.0 / $dbu}]] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    dict set placed $port 1
  }
}
puts "floorplan: [dict size $placed] link pins below the partitions' south pins"

# Place a row of pins along one edge, evenly spread over a span and on the layer's tracks
proc place_pin_row {names layer edge fixed from to} {
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set long 0.084
  set short 0.024
  set index 0
  foreach name $names {
    set along [expr {0.012 + round(($from + ($index + 0.5) * $step - 0.012) / $track_pitch) * $track_pitch}]
    switch $edge {
      north {place_pin -pin_name $name -layer $layer -location [list $along [expr {$fixed - $long / 2}]] -pin_size [list $short $long]}
      south {place_pin -pin_name $name -layer $layer -location [list $along [expr {$fixed + $long / 2}]] -pin_size [list $short $long]}
      east {place_pin -pin_name $name -layer $layer -location [list [expr {$fixed - $long / 2}] $along] -pin_size [list $long $short]}
      west {place_pin -pin_name $name -layer $layer -location [list [expr {$fixed + $long / 2}] $along] -pin_size [list $long $short]}
    }
    dict set ::placed $name 1
    incr index
  }
}
proc ports_with {block prefixes} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $found]
}

# forwarded link clocks in the channel beside each partition
# The last partition ends at the die edge, so its clock shares the channel west of it.
set index 0
foreach name $partition_order {
  set direction [string range $name end-1 end]
  set x [expr {$index * $pitch + $partition_width + $channel_width / 2}]
  if {$index == [llength $partition_order] - 1} {
    set x [expr {$index * $pitch - $channel_width / 2 + $forwarded_pin_offset}]
  }
  place_pin_row [list clk_core_link_$direction] $pin_layer_vertical south 0 [expr {$x - 0.5}] [expr {$x + 0.5}]
  incr index
}

# host ports on the strip's north edge above the hub, just inside the notch
place_pin_row [ports_with $block $host_prefixes] $pin_layer_vertical north [expr {$bar_height - $notch_pin_inset}] [lindex $hub_box 0] [lindex $hub_box 2]

# register, scan, test and reset ports on the arm's west edge, just inside the notch
place_pin_row [ports_with $block $arm_prefixes] $pin_layer_horizontal west [expr {$arm_left + $notch_pin_inset}] [expr {$bar_height + 2}] [expr {$height - 2}]

# reference clock on the east edge beside the PLL
set ref_y [expr {$pll_y - $pll_halo - 1}]
place_pin_row {ref_clk} $pin_layer_horizontal east $width [expr {$ref_y - 0.5}] [expr {$ref_y + 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] pins have no place: [lrange $unplaced 0 9]"
}
puts "floorplan: [dict size $placed] pins placed"

# Mark the bumps: pins on the M9 straps at the bump pitch, VSS rows half a pitch from VDD rows
set bump_report [open $reports/2_1_bumps.txt w]
puts $bump_report "net layer x_um y_um"
set bump_count 0
foreach net_name {VDD VSS} row_offset [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      for {set y $row_offset} {$y * $dbu < [$wire yMax]} {set y [expr {$y + $bump_pitch}]} {
        set y0 [expr {round(($y - $bump_size / 2) * $dbu)}]
        set y1 [expr {round(($y + $bump_size / 2) * $dbu)}]
        if {$y0 < [$wire yMin] || $y1 > [$wire yMax]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$wire xMin] $y0 [$wire xMax] $y1
        $bpin setPlacementStatus FIRM
        puts $bump_report [format "%s M9 %.3f %.3f" $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] $y]
        incr bump_count
      }
    }
  }
}
close $bump_report
puts "floorplan: $bump_count core supply bumps on M9"

# Report the floorplan
set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "die_polygon_um %s" $die]
puts $report [format "partition_um %.3f %.3f" $partition_width $partition_height]
puts $report [format "channel_um %.3f" [expr {$pitch - $partition_width}]]
puts $report [format "strip_height_um %.3f" [expr {$bar_height - $port_strip - $partition_height}]]
puts $report [format "port_strip_um %.3f" $port_strip]
puts $report [format "arm_um %.3f %.3f" [expr {$width - $arm_left}] [expr {$height - $bar_height}]]
puts $report [format "pll_um %.3f %.3f halo %.1f" $pll_x $pll_y $pll_halo]
puts $report [format "hub_box_um %.3f %.3f %.3f %.3f" {*}$hub_box]
puts $report [format "hub_cell_area_um2 %.1f" $hub_area]
close $report

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
