# Floorplan and scan check

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_2_place.odb"}]
read_db $check_db

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failures 0

proc record {item verdict detail} {
  global results failures
  if {$verdict in {0 1}} {
    set verdict [expr {$verdict ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set line "check_floorplan: $verdict $item: $detail"
  puts $line
  lappend results $line
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc grown {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Tell whether a macro's signal pins lie on the side of it that faces the die's centre
proc pins_face_centre {inst} {
  set box [$inst getBBox]
  set die [[$inst getBlock] getDieArea]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set box_centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  expr {($pin_x > $box_centre) == ($box_centre < $die_centre)}
}

proc nearest_partition {block x} {
  set nearest ""
  set best ""
  foreach inst [instances_of $::partition] {
    set box [$inst getBBox]
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 2.0
set aspect_tolerance 0.01
set target_chains 8
set longest_channel 12.0
set target_pll_halo 5.0
set limits_file $::env(FLOW_DIR)/../signoff/$::env(DESIGN).limits.toml
set limits [read [set channel [open $limits_file]]]
close $channel
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
puts "check_floorplan: $check_db against $limits_file"

if {$design eq "link_port"} {

  # utilization of the outline by the synthesized netlist, SRAMs included
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set basis [odb::dbDoubleProperty_find $block netlist_cell_area]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {$basis eq "NULL"} {
    record utilization 0 "the floorplan left no netlist cell area"
  } else {
    set netlist_utilization [expr {100 * [$basis getValue] / $core_area}]
    record utilization [expr {abs($netlist_utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "netlist %.1f%% of the core (target %.0f%% within %.0f), %.1f%% as placed with scan, taps and repairs" \
        $netlist_utilization $target_utilization $utilization_tolerance [expr {100 * $placed_area / $core_area}]]
  }
  record "utilization setting" [expr {abs(100 * $utilization - $target_utilization) < 0.01}] \
    "the flow sizes the outline at [expr {100 * $utilization}]%"

  # outline twice as tall as wide
  set aspect [expr {double([$die dy]) / [$die dx]}]
  record "aspect ratio" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    "outline [microns [$die dx]] x [microns [$die dy]] um, height over width [format %.3f $aspect]"

  # pin sides: links south, everything toward the top north
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach prefix $north_prefixes {
      if {[string match $prefix* $name]} {
        set side north
      }
    }
    foreach prefix $south_prefixes {
      if {[string match $prefix* $name]} {
        set side south
      }
    }
    set box [$bterm getBBox]
    set actual ""
    if {[$box yMax] == [$die yMax]} {
      set actual north
    } elseif {[$box yMin] == [$die yMin]} {
      set actual south
    }
    if {$side eq "" || $actual ne $side} {
      lappend misplaced "$name ($actual)"
    }
    incr counted
  }
  record "pin sides" [expr {[llength $misplaced] == 0}] \
    "$counted signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

  # SRAMs against the side edges, R0 east and MY west, pins toward the centre
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set edge west
      set wanted MY
    } elseif {[$box xMax] == [$core xMax]} {
      set edge east
      set wanted R0
    } else {
      record "macro $name" 0 "not against a side edge of the core"
      continue
    }
    set half [expr {[$box yMin] >= $core_middle ? "north" : ([$box yMax] <= $core_middle ? "south" : "middle")}]
    set wanted_half [expr {[$master getName] eq $north_sram ? "north" : "south"}]
    set facing [expr {[pins_face_centre $inst] ? "centre" : "edge"}]
    record "macro $name" [expr {[$inst getOrient] eq $wanted && $facing eq "centre" && $half eq $wanted_half}] \
      "[$master getName] on the $edge edge in the $half half, [$inst getOrient] (wanted $wanted), pins face the $facing"
  }

  # keep-outs: no cell within the SRAM halo
  set halo [expr {round($macro_row_halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [grown [$inst getBBox] $halo]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    foreach keepout $keepouts {
      if {[overlaps [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
      }
    }
  }
  record keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $keepouts] SRAM halos of $macro_row_halo um, [llength $intruders] cells inside [lrange $intruders 0 4]"

} else {

  # the L: a bar along the south edge and an arm rising at its east end
  set points [[$block getDieAreaPolygon] getPoints]
  set bar_top 0
  set arm_left [$die xMax]
  foreach point $points {
    lassign $point x y
    if {$x == [$die xMin] && $y > $bar_top} {
      set bar_top $y
    }
    if {$y == [$die yMax] && $x < $arm_left} {
      set arm_left $x
    }
  }
  record outline [expr {[llength $points] == 6 && $bar_top < [$die yMax] && $arm_left > [$die xMin]}] \
    "[llength $points] corners, bar [microns [$die dx]] x [microns $bar_top] um, arm [microns [expr {[$die xMax] - $arm_left}]] x [microns [expr {[$die yMax] - $bar_top}]] um"

  # partitions west to east over the port strip along the south edge, with narrow channels
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $partition]]
  set names [lmap inst $partitions {$inst getName}]
  set channels {}
  set abutting 1
  set previous ""
  foreach inst $partitions {
    if {[[$inst getBBox] yMin] != [$die yMin] + round($port_strip * $dbu) || [$inst getOrient] ne "R0"} {
      set abutting 0
    }
    if {$previous ne ""} {
      lappend channels [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
  }
  set widest [tcl::mathfunc::max {*}$channels]
  record partitions [expr {$names eq $partition_order && $abutting && $widest <= $longest_channel}] \
    "$names over the [microns [expr {round($port_strip * $dbu)}]] um port strip, channels $channels um (at most $longest_channel)"

  # the PLL against the east edge in the arm, pins toward the centre
  set pll_inst [lindex [instances_of $pll] 0]
  set pll_box [$pll_inst getBBox]
  set facing [expr {[pins_face_centre $pll_inst] ? "centre" : "edge"}]
  record "macro [$pll_inst getName]" [expr {[$pll_box xMax] == [$die xMax] && [$pll_box yMin] >= $bar_top && $facing eq "centre"}] \
    "$pll at ([microns [$pll_box xMin]], [microns [$pll_box yMin]]) [$pll_inst getOrient], against the east edge in the arm, pins face the $facing"

  # keep-outs: no cell in the PLL halo, and no wire over the PLL but those of its own nets
  set halo [expr {round($target_pll_halo * $dbu)}]
  set keepout [grown $pll_box $halo]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll_inst && [$inst getPlacementStatus] ne "UNPLACED" && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  set own_nets {}
  foreach iterm [$pll_inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own_nets [[$iterm getNet] getName]
    }
  }
  set pll_area [grown $pll_box 0]
  set crossing {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getName] in $own_nets} {
      continue
    }
    set over 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire $pll_area]} {
          incr over
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[overlaps $shape $pll_area]} {
          incr over
        }
      }
    }
    if {$over > 0} {
      lappend crossing "[$net getName] ($over)"
    }
  }
  record keep-outs [expr {[llength $intruders] == 0 && [llength $crossing] == 0}] \
    "PLL halo of $target_pll_halo um with [llength $intruders] cells inside [lrange $intruders 0 4], [llength $crossing] nets other than the PLL's own over it [lrange $crossing 0 4]"

  # pin sides: links on their partition's south pins, their clocks in a channel beside it, host ports above the hub, control on the arm, reference by the PLL
  set hub [lindex [[$block findRegion hub] getBoundaries] 0]
  set notch_inset [expr {round($notch_pin_inset * $dbu)}]
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set good 0
    if {[regexp {^(clk_core_)?link_(\w\w)} $name -> clock direction]} {
      set owner [$block findInst u_port_$direction]
      set owner_box [$owner getBBox]
      if {$clock ne ""} {
        set east [expr {$x > [$owner_box xMax] && $x - [$owner_box xMax] < $longest_channel * $dbu}]
        set west [expr {[$owner_box xMax] == [$die xMax] && $x < [$owner_box xMin] && [$owner_box xMin] - $x < $longest_channel * $dbu}]
        set nearest [nearest_partition $block $x]
        set good [expr {[$box yMin] == [$die yMin] && ($east || $west) && $nearest eq $owner}]
      } else {
        set good [expr {[$box yMin] == [$die yMin] && $x > [$owner_box xMin] && $x < [$owner_box xMax]}]
      }
    } elseif {[string match host_* $name] || $name eq "clk_core_host"} {
      set good [expr {[$box yMax] == $bar_top - $notch_inset && $x >= [$hub xMin] && $x <= [$hub xMax]}]
    } elseif {$name eq "ref_clk"} {
      set good [expr {[$box xMax] == [$die xMax] && abs($y - [$pll_box yMin]) < 2 * $halo}]
    } else {
      foreach prefix $arm_prefixes {
        if {[string match $prefix* $name]} {
          set good [expr {[$box xMin] == $arm_left + $notch_inset && $y > $bar_top}]
        }
      }
    }
    if {!$good} {
      lappend misplaced $name
    }
    incr counted
  }
  record "pin sides" [expr {[llength $misplaced] == 0}] \
    "$counted signal pins, [llength $misplaced] off their place [lrange $misplaced 0 4]"
}

# Follow a net through buffers and inverters to the scan pins, partition scan inputs and scan
# outputs that it reaches
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list end [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$master eq $::scan_lockup && $pin eq "D"} {
      lappend sinks [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list end "[$inst getName]/$pin"]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Follow a clock pin back through clock gates and buffers to the net of its source
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# scan chains from scan_in[k] through the flops to their end: scan_out[k] in a partition, the
# first partition's scan_in[k] at the top, through a lockup latch at every change of clock and
# at the end
# Spare flops stay out of the chains, with every input tied low
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {$scan_flops == 0} {
  record "scan chains" SKIP "no scan flops yet, so the chains are checked after placement"
} else {
  set chained 0
  set chains_ok 0
  set chain_count 0
  set excluded_in_chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
      incr chain_count
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted_end [expr {$design eq "link_port" ? "scan_out\[$chain\]" : "[lindex $partition_order 0]/scan_in\[$chain\]"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set latches 0
    set unguarded 0
    set end ""
    set clock ""
    set last_kind ""
    set visited [dict create]
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "a fork or break after $length flops ([llength $sinks] scan loads)"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "end"} {
        set end $object
        break
      }
      if {[dict exists $visited [$object getName]]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set visited [$object getName] 1
      set source [clock_source [$object findITerm CLK]]
      if {$kind eq "flop"} {
        if {$last_kind eq "flop" && $source ne $clock} {
          incr unguarded
        }
        foreach pattern $scan_exclude {
          if {[string match $pattern [$object getName]]} {
            lappend excluded_in_chains [$object getName]
          }
        }
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        if {$last_kind eq "flop" && $source ne $clock} {
          incr unguarded
        }
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      set clock $source
      set last_kind $kind
    }
    set pass [expr {$end eq $wanted_end && $last_kind eq "latch" && $unguarded == 0 && $length > 0}]
    record "scan chain $chain" $pass \
      "scan_in\[$chain\] through $length flops and $latches lockup latches to $end, [expr {$last_kind eq "latch" ? "a latch" : "no latch"}] at the end, $unguarded changes of clock without a latch"
    incr chained $length
    incr chains_ok $pass
  }
  record "scan chains" [expr {$chain_count == $target_chains && $chains_ok == $target_chains && $chained == $scan_flops}] \
    "$chains_ok of $chain_count chains whole (target $target_chains), $chained of $scan_flops scan flops chained, $spare_flops spare flops outside them"

  # flops outside the chains: only those with an asynchronous reset and the excluded synchronizer stages
  set left_out {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [$inst findITerm SI] ne "NULL"} {
      continue
    }
    set allowed [expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}]
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend left_out $name
    }
  }
  record "scan exclusions" [expr {[llength $left_out] == 0 && [llength $excluded_in_chains] == 0}] \
    "[llength $left_out] flops left out without cause [lrange $left_out 0 4], [llength $excluded_in_chains] excluded flops in chains [lrange $excluded_in_chains 0 4]"
}

# routing layers: signals up to the level's top layer, supply pins on its supply layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set power [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {($power && $level != $supply_level) || (!$power && $level > $top_level)} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_wires
      }
    }
  }
}
record "routing layers" [expr {$max_routing_layer eq $top_layer && [llength $high_pins] == 0 && $high_wires == 0}] \
  "the flow routes $min_routing_layer to $max_routing_layer (limit $top_layer, supply pins on $top_supply_layer), [llength $high_pins] pins and $high_wires wires out of bounds [lrange $high_pins 0 4]"

# Write the report and end with the verdict
set report [open $::env(REPORTS_DIR)/check_floorplan.rpt w]
puts $report [join $results \n]
close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
