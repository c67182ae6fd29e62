# Core clock trunk and partition branches

# The PLL sits in the arm, and the farthest partition pin lies some 475 um from it. One trunk
# carries the core clock from the test clock mux down the arm and west along the foot of the
# strip to the middle of the partition row. The top's own tree starts there, and two branches
# run on west and east to the partitions' taps. Paths between the hub and a partition then
# share the trunk, and common path pessimism removal takes back its derate.

# Take the partitions' clock pins off the core clock net, ahead of the tree
proc detach_partition_clocks {} {
  set block [ord::get_db_block]
  foreach name $::partition_order {
    set pin [[$block findInst $name] findITerm clk]
    $pin disconnect
  }
  puts "partition_clock: [llength $::partition_order] partition clock pins held out of the tree"
}

# Place a new buffer between a net and a new output net, kept from later repairs
proc spine_buffer {block master name input x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $output setSigType CLOCK
  return $inst
}

# Keep repairs off the nets of the trunk, the branches and the forwarded clocks
# Left open, the slew repair buffered a branch net as if it carried data.
proc protect_clock_nets {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match partition_clock_* [$inst getName]] || [string match forwarded_clock_* [$inst getName]] || [string match management_clock_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr count
      }
    }
  }
  puts "partition_clock: $count clock nets kept from repair"
}

# Chain buffers from a net through a list of points, and return the last net
proc spine_chain {block master prefix input points} {
  set net $input
  set index 0
  foreach point $points {
    set inst [spine_buffer $block $master ${prefix}_$index $net {*}$point]
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  return $net
}

# Centre of a partition's clock pin in microns
proc partition_pin_x {block name} {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}

# Run the trunk from the mux to the split point, and hang the core clock's sinks on its end
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [$db findMaster $::trunk_cell]

  # Start beside the mux, whose own drive is weak
  set mux [$block findInst $::clock_mux]
  set root [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] mux_x mux_y
  set x [expr {double($mux_x) / $dbu}]
  set y [expr {double($mux_y) / $dbu}]
  set partition_top [[[$block findInst [lindex $::partition_order 0]] getBBox] yMax]
  set ::spine_y [expr {double($partition_top) / $dbu + $::spine_rise}]
  set pin_xs [lmap name $::partition_order {partition_pin_x $block $name}]
  set ::split_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]

  # Walk down the arm, then west along the foot of the strip
  set points [list [list $x $y]]
  for {set at [expr {$y - $::trunk_step}]} {$at > $::spine_y + $::trunk_step / 2} {set at [expr {$at - $::trunk_step}]} {
    lappend points [list $x $at]
  }
  for {set at $x} {$at > $::split_x + $::trunk_step / 2} {set at [expr {$at - $::trunk_step}]} {
    lappend points [list $at $::spine_y]
  }
  lappend points [list $::split_x $::spine_y]

  # Move the core tree's sinks from the mux to the trunk's end
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set trunk_end [spine_chain $block $trunk_master clock_trunk $root $points]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_end
  }
  set ::trunk_end_name [$trunk_end getName]
  set length [expr {abs($y - $::spine_y) + abs($x - $::split_x)}]
  puts [format "partition_clock: trunk of %d buffers over %.0f um from %s to (%.1f, %.1f), %d sinks moved to its end" \
    [llength $points] $length [$mux getName] $::split_x $::spine_y [llength $sinks]]
}

# Latency figures of the built tree at the loaded slow corner
proc core_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9 && $arrival < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / $count}
}

proc partition_pin_latency {name} {
  get_property [get_pins $name/clk] arrival_max_rise
}

# Put a delay cell ahead of every input on a net, and return the delayed net
proc delay_net {block master name net x y} {
  set delay [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_clk]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      set kept [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $delayed
      $sink setDoNotTouch $kept
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $delay setLocation [expr {round($x)}] [expr {round($y)}]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  $delayed setSigType CLOCK
  return $delayed
}

# Size a cell from a list, keeping the size that brings a partition's pin nearest the target
proc size_for_pin {inst sizes name target} {
  set db [ord::get_db]
  set best [[$inst getMaster] getName]
  estimate_parasitics -placement
  set best_error [expr {abs([partition_pin_latency $name] - $target)}]
  $inst setDoNotTouch 0
  foreach master_name $sizes {
    $inst swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set error [expr {abs([partition_pin_latency $name] - $target)}]
    if {$error < $best_error} {
      set best $master_name
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best]
  $inst setDoNotTouch 1
  estimate_parasitics -placement
}

# Trim a tap: size its last delay cell, then the tap itself
proc trim_tap {tap name target} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst partition_clock_delay_${name}_$index] ne "NULL"} {
    incr index
  }
  if {$index > 0} {
    size_for_pin [$block findInst partition_clock_delay_${name}_[expr {$index - 1}]] $::delay_sizes $name $target
  }
  size_for_pin $tap $::tap_sizes $name $target
}

# Run the branches from the split point to the taps, then line the partitions' registers up with the top's
proc build_partition_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set branch_master [$db findMaster $::trunk_cell]
  set tap_master [$db findMaster $::tap_cell]
  set delay_master [$db findMaster $::spine_delay_cell]
  set root_delay_master [$db findMaster $::root_delay_cell]
  set trunk_end [$block findNet $::trunk_end_name]

  # Branch head beside the split point, so that the top's tree and the branches part at one buffer
  set head [spine_buffer $block $branch_master partition_clock_head $trunk_end $::split_x $::spine_y]
  set head_net [[$head findITerm Y] getNet]

  # One branch a side, a buffer every step, with a tap from the stage nearest each pin
  set taps {}
  foreach side {west east} {
    set names {}
    foreach name $::partition_order {
      set pin_x [partition_pin_x $block $name]
      if {($side eq "west") == ($pin_x < $::split_x)} {
        lappend names $name
      }
    }
    set pin_xs [lmap name $names {partition_pin_x $block $name}]
    set far [expr {$side eq "west" ? [tcl::mathfunc::min {*}$pin_xs] : [tcl::mathfunc::max {*}$pin_xs]}]
    set direction [expr {$side eq "west" ? -1 : 1}]
    set stages [list [list $::split_x $head_net]]
    set net $head_net
    set index 0
    for {set at [expr {$::split_x + $direction * $::trunk_step}]} {$direction * ($far - $at) > 0} {set at [expr {$at + $direction * $::trunk_step}]} {
      set inst [spine_buffer $block $branch_master partition_clock_${side}_$index $net $at $::spine_y]
      set net [[$inst findITerm Y] getNet]
      lappend stages [list $at $net]
      incr index
    }
    foreach name $names {
      set pin_x [partition_pin_x $block $name]
      set feed $head_net
      set best 1e9
      foreach stage $stages {
        lassign $stage stage_x stage_net
        if {$direction * ($pin_x - $stage_x) >= 0 && $direction * ($pin_x - $stage_x) < $best} {
          set best [expr {$direction * ($pin_x - $stage_x)}]
          set feed $stage_net
        }
      }
      set tap [spine_buffer $block $tap_master partition_clock_tap_$name $feed $pin_x $::spine_y]
      [[$block findInst $name] findITerm clk] connect [[$tap findITerm Y] getNet]
      dict set taps $name $tap
    }
    puts "partition_clock: $side branch of $index buffers, taps for [join $names {, }]"
  }
  uplevel #0 {
    settle_regions
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }

  # Report the trunk's delay per 100 um
  set trunk_start [get_property [get_pins clock_trunk_0/A] arrival_max_rise]
  set trunk_arrival [get_property [get_pins partition_clock_head/A] arrival_max_rise]
  set mux_box [[$block findInst $::clock_mux] getBBox]
  set length [expr {abs([$mux_box yMin] / double($dbu) - $::spine_y) + abs([$mux_box xMin] / double($dbu) - $::split_x)}]
  puts [format "partition_clock: trunk %.1f ps over %.0f um, %.1f ps per 100 um at SS" \
    [expr {$trunk_arrival - $trunk_start}] $length [expr {100.0 * ($trunk_arrival - $trunk_start) / $length}]]

  # Delay the top's tree, or the branches, until the top's registers sit a partition's insertion after the latest pin
  set latest [tcl::mathfunc::max {*}[lmap name $::partition_order {partition_pin_latency $name}]]
  set top_mean [core_register_mean]
  lassign [$head getLocation] head_x head_y
  set added 0
  if {$top_mean < $latest + $::partition_insertion * $::late_derate} {
    while {[core_register_mean] < $latest + $::partition_insertion * $::late_derate - $::root_delay_step / 2 && $added < $::spine_delay_limit} {
      set moved {}
      foreach iterm [$trunk_end getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $head} {
          lappend moved $iterm
        }
      }
      set delay [odb::dbInst_create $block $root_delay_master partition_clock_root_delay_$added]
      set delayed [odb::dbNet_create $block partition_clock_root_delay_${added}_clk]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$delay findITerm A] connect $trunk_end
      [$delay findITerm Y] connect $delayed
      $delay setLocation $head_x $head_y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      $delayed setSigType CLOCK
      set trunk_end $delayed
      incr added
      estimate_parasitics -placement
    }
    # Size the last delay cell for the least mean that still reaches the goal
    if {$added > 0} {
      set goal [expr {$latest + $::partition_insertion * $::late_derate}]
      set last [$block findInst partition_clock_root_delay_[expr {$added - 1}]]
      set best ""
      set best_mean 1e9
      set latest_size ""
      set latest_mean -1e9
      $last setDoNotTouch 0
      foreach master_name $::root_delay_sizes {
        $last swapMaster [$db findMaster $master_name]
        estimate_parasitics -placement
        set mean [core_register_mean]
        if {$mean >= $goal - $::root_delay_step / 4 && $mean < $best_mean} {
          set best $master_name
          set best_mean $mean
        }
        if {$mean > $latest_mean} {
          set latest_size $master_name
          set latest_mean $mean
        }
      }
      $last swapMaster [$db findMaster [expr {$best ne "" ? $best : $latest_size}]]
      $last setDoNotTouch 1
      estimate_parasitics -placement
    }
    puts [format "partition_clock: top tree delayed by %d cells, register mean %.1f ps, latest partition pin %.1f ps" \
      $added [core_register_mean] $latest]
  } else {
    while {[tcl::mathfunc::max {*}[lmap name $::partition_order {partition_pin_latency $name}]] + $::partition_insertion * $::late_derate < $top_mean - $::root_delay_step / 2 && $added < $::spine_delay_limit} {
      set head_net [delay_net $block $root_delay_master partition_clock_branch_delay_$added $head_net $head_x $head_y]
      incr added
      estimate_parasitics -placement
    }
    puts [format "partition_clock: branches delayed by %d cells, latest partition pin %.1f ps against %.1f ps for the top's registers" \
      $added [tcl::mathfunc::max {*}[lmap name $::partition_order {partition_pin_latency $name}]] $top_mean]
  }

  # Delay each tap, then size it, until its pin sits a partition's insertion before the top's registers
  set target [expr {[core_register_mean] - $::partition_insertion * $::late_derate}]
  dict for {name tap} $taps {
    set added 0
    while {$target - $::delay_cell_route_bias * ($added + 1) - [partition_pin_latency $name] > $::spine_delay_step / 2 && $added < $::spine_delay_limit} {
      lassign [$tap getLocation] tap_x tap_y
      set input [[$tap findITerm A] getNet]
      set delay [odb::dbInst_create $block $delay_master partition_clock_delay_${name}_$added]
      set delayed [odb::dbNet_create $block partition_clock_delay_${name}_${added}_clk]
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delayed
      $tap setDoNotTouch 0
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $delayed
      $tap setDoNotTouch 1
      $delay setLocation $tap_x $tap_y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      incr added
      estimate_parasitics -placement
    }
    set aim [expr {$target - $::delay_cell_route_bias * $added}]
    trim_tap $tap $name $aim
    puts [format "partition_clock: %s tap delayed by %d cells, %s, pin at %.1f ps against %.1f ps" \
      $name $added [[$tap getMaster] getName] [partition_pin_latency $name] $aim]
  }

  set ::core_root_name [$trunk_end getName]

  # Keep later repairs off the spine
  foreach inst [$block getInsts] {
    if {[string match partition_clock_* [$inst getName]] || [string match clock_trunk_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  uplevel #0 {
    settle_regions
    detailed_placement
    estimate_parasitics -placement
  }
}

# Management tree and its test path
# ref_clk reaches the core registers through the test clock mux and the management registers
# through a mux of their own, whose two inputs both take it. Seen through the muxes, the tree
# builder would balance the management registers against the core registers, and delayed them
# by some 500 ps in functional mode too. So both test inputs wait off the net until the trees
# are built. Then the management mux's test input alone gets delay cells until, in scan, the
# management registers are clocked with the core registers: shift and capture then time the
# paths between the domains as in functional mode, while the register port keeps a short
# management insertion.

# Take the test inputs of both clock muxes off ref_clk, ahead of the tree
proc detach_test_clock_inputs {} {
  set block [ord::get_db_block]
  set ::reference_net [[$block findBTerm ref_clk] getNet]
  set ::test_clock_inputs [dict create]
  foreach mux_name [list $::clock_mux $::management_mux] {
    set mux [$block findInst $mux_name]
    set input [$mux findITerm $::mux_test_input]
    if {[$input getNet] ne $::reference_net} {
      error "partition_clock: [$mux getName]/$::mux_test_input is not on ref_clk"
    }
    $input disconnect
    $mux setDoNotTouch 1
    dict set ::test_clock_inputs $mux_name $input
  }
  puts "partition_clock: test inputs of [join [dict keys $::test_clock_inputs] {, }] held out of the trees"
}

# Mean late rising arrival at the clock pins of one clock's own registers
proc clock_register_mean {clock_name other_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clock_name ni $names || $other_name in $names || [get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9 && $arrival < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "partition_clock: no register on $clock_name alone"
  }
  expr {$total / $count}
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9 || $arrival > 1e9} {
    error "partition_clock: no arrival at $name"
  }
  return $arrival
}

# Give the core mux its test input back, and delay the management mux's until scan balances
# The scan arrivals follow from the functional ones: each domain's registers move by the
# difference between the arrivals at its mux's test and functional inputs.
proc balance_management_test_path {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set delay_master [$db findMaster $::root_delay_cell]
  dict for {mux_name pin} $::test_clock_inputs {
    [$block findInst $mux_name] setDoNotTouch 0
  }
  [dict get $::test_clock_inputs $::clock_mux] connect $::reference_net
  estimate_parasitics -placement
  set input $::mux_test_input
  set core_scan [expr {[clock_register_mean clk_core clk_mgmt] - [pin_arrival $::clock_mux/$::mux_functional_input] \
    + [pin_arrival $::clock_mux/$input]}]
  set management_functional [clock_register_mean clk_mgmt clk_core]
  set management_input [pin_arrival $::management_mux/$::mux_functional_input]

  set mux [$block findInst $::management_mux]
  lassign [$mux getLocation] at_x at_y
  set test_input [dict get $::test_clock_inputs $::management_mux]
  $test_input connect $::reference_net
  estimate_parasitics -placement
  set added 0
  set feed $::reference_net
  while {$management_functional - $management_input + [pin_arrival $::management_mux/$input] < $core_scan + $::management_route_bias - $::root_delay_step / 2 \
    && $added < $::management_delay_limit} {
    set delay [odb::dbInst_create $block $delay_master management_clock_delay_$added]
    set delayed [odb::dbNet_create $block management_clock_delay_${added}_clk]
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $test_input disconnect
    $test_input connect $delayed
    $delay setLocation $at_x $at_y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    $delayed setSigType CLOCK
    set feed $delayed
    incr added
    estimate_parasitics -placement
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm $input]
    if {[string match AO22* [[$inst getMaster] getName]] && $pin ne "NULL" && [$pin getNet] eq "NULL"} {
      error "partition_clock: [$inst getName]/$input is left open, a copy of a clock mux made while its test input was off"
    }
  }
  set management_scan [expr {$management_functional - $management_input + [pin_arrival $::management_mux/$input]}]
  puts [format "partition_clock: management test path delayed by %d cells, scan mean %.1f ps against %.1f ps for the core registers, functional mean %.1f ps" \
    $added $management_scan $core_scan $management_functional]
  uplevel #0 {
    settle_regions
    detailed_placement
    estimate_parasitics -placement
  }
}

# Forwarded clocks
# clk_core_host and clk_core_link_<p> leave through buffers of their own at the die edge. As
# sinks of the core tree they would reach their ports a buffer and a long wire after the
# registers that their interfaces are timed against. So each buffer is held out of the tree and
# fed afterwards: a link clock from its partition's tap, the host clock from the core tree's
# root, each delayed until it leaves with its registers.

# Buffers that drive the forwarded clock ports
proc forwarded_clock_buffers {} {
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match clk_core_* $name]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set buffers $name [$iterm getInst]
      }
    }
  }
  return $buffers
}

# Take the forwarding buffers off the core clock net, ahead of the tree
proc detach_forwarded_clocks {} {
  dict for {port buffer} [forwarded_clock_buffers] {
    [$buffer findITerm A] disconnect
  }
  puts "partition_clock: [dict size [forwarded_clock_buffers]] forwarded clock buffers held out of the tree"
}

# Mean late rising arrival at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "partition_clock: no arrival at [llength $pins] pins"
  }
  expr {$total / $count}
}

# Clock pins of the top registers on the host port paths
proc host_register_clock_pins {} {
  set ends [concat [get_fanout -from [get_ports -filter "direction == input" host_*] -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" host_*] -startpoints_only]]
  set clock_pins {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend clock_pins $clock_pin
    }
  }
  lsort -unique $clock_pins
}

# Feed one forwarding buffer from a net, with a buffer every spine step on the way and delay
# cells beside it until the port's arrival, less the reference, reaches the target
proc feed_forwarded_clock {port buffer feed reference_script target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set spine_master [$db findMaster $::spine_cell]
  set delay_master [$db findMaster $::root_delay_cell]

  # Move the buffer beside its port, at the nearest row
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_y [expr {round($port_y > $::partition_top_um * $dbu ? $port_y - 2.0 * $dbu : ($::partition_top_um + $::macro_row_halo + 0.5) * $dbu)}]
  $buffer setLocation $port_x $row_y
  $buffer setPlacementStatus PLACED

  # Run from the feed's driver to the buffer, along y first
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  set from_x [expr {double($from_x) / $dbu}]
  set from_y [expr {double($from_y) / $dbu}]
  set to_x [expr {double($to_x) / $dbu}]
  set to_y [expr {double($to_y) / $dbu}]
  set points {}
  set step [expr {$to_y > $from_y ? $::spine_step : -$::spine_step}]
  for {set index 1} {$index <= int(abs($to_y - $from_y) / $::spine_step)} {incr index} {
    lappend points [list $from_x [expr {$from_y + $index * $step}]]
  }
  set step [expr {$to_x > $from_x ? $::spine_step : -$::spine_step}]
  for {set index 1} {$index <= int(abs($to_x - $from_x) / $::spine_step)} {incr index} {
    lappend points [list [expr {$from_x + $index * $step}] $to_y]
  }
  set net $feed
  set index 0
  foreach point $points {
    set inst [spine_buffer $block $spine_master forwarded_clock_${port}_$index $net {*}$point]
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement

  # Delay the buffer's input until the port leaves late enough
  set added 0
  set offset [expr {[get_property [get_ports $port] arrival_max_rise] - [uplevel #0 $reference_script]}]
  while {$offset < $target - $::root_delay_step / 2 && $added < 2 * $::spine_delay_limit} {
    set delay [odb::dbInst_create $block $delay_master forwarded_clock_delay_${port}_$added]
    set delayed [odb::dbNet_create $block forwarded_clock_delay_${port}_${added}_clk]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    [$buffer findITerm A] connect $delayed
    $delay setLocation [expr {round($to_x * $dbu)}] [expr {round($to_y * $dbu)}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    set net $delayed
    incr added
    estimate_parasitics -placement
    set offset [expr {[get_property [get_ports $port] arrival_max_rise] - [uplevel #0 $reference_script]}]
  }
  $buffer setDoNotTouch 1
  puts [format "partition_clock: %s fed through %d buffers and %d delay cells, %.1f ps after its reference, aiming at %.1f ps" \
    $port [llength $points] $added $offset $target]
}

proc build_forwarded_clocks {} {
  set block [ord::get_db_block]
  set buffers [forwarded_clock_buffers]
  set partition_top [[[$block findInst [lindex $::partition_order 0]] getBBox] yMax]
  set ::partition_top_um [expr {double($partition_top) / [$block getDbUnitsPerMicron]}]

  # Link clocks from their partitions' taps, a partition's insertion delay after its pin
  foreach name $::partition_order {
    set port clk_core_link_[string range $name end-1 end]
    set tap [$block findInst partition_clock_tap_$name]
    feed_forwarded_clock $port [dict get $buffers $port] [[$tap findITerm A] getNet] \
      [list get_property [get_pins $name/clk] arrival_max_rise] $::partition_insertion
  }

  # Host clock from the core tree's root, level with the host registers
  set ::host_clock_pins [host_register_clock_pins]
  set root [$block findNet $::core_root_name]
  feed_forwarded_clock clk_core_host [dict get $buffers clk_core_host] $root {mean_arrival $::host_clock_pins} 0.0

  uplevel #0 {
    settle_regions
    detailed_placement
    estimate_parasitics -placement
  }
}

# Partition clock taps on the routed layout
# Extraction moves a partition pin by up to 50 ps from the estimate that its tap was trimmed
# on. So, once routed, a tap whose pin lies more than half a delay cell from its target gains
# or loses delay cells at its end. A cell's loads move with it, the forwarded link clock among
# them, and the changed nets are routed again.
proc move_loads {from to} {
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      set kept [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $to
      $sink setDoNotTouch $kept
    }
  }
  foreach net [list $from $to] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 1
  }
}

# Take the last delay cell out of a partition's tap
proc remove_tap_delay {block name index} {
  set delay [$block findInst partition_clock_delay_${name}_$index]
  set output [[$delay findITerm Y] getNet]
  set input [[$delay findITerm A] getNet]
  move_loads $output $input
  $delay setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}

# Put a delay cell in front of a partition's tap and its neighbours on the same net
proc add_tap_delay {block master name index} {
  set tap [$block findInst partition_clock_tap_$name]
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $block $master partition_clock_delay_${name}_$index]
  set output [odb::dbNet_create $block partition_clock_delay_${name}_${index}_clk]
  move_loads $input $output
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $output
  $input setDoNotTouch 1
  $output setDoNotTouch 1
  $delay setLocation {*}[$tap getLocation]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}

proc rebalance_partition_taps {} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::spine_delay_cell]
  set target [expr {[core_register_mean] - $::partition_insertion * $::late_derate}]
  foreach name $::partition_order {
    set changed 0
    set index 0
    while {[$block findInst partition_clock_delay_${name}_$index] ne "NULL"} {
      incr index
    }
    # Move in one direction only, and keep a move only where it brings the pin nearer its
    # target: a delay cell that the tap shares with a neighbour moves the pin by more than
    # the window, and would otherwise swing it across the target for ever.
    while {abs($changed) < $::spine_delay_limit} {
      set latency [partition_pin_latency $name]
      if {$latency > $target + $::spine_delay_step / 2 && $index > 0 && $changed <= 0} {
        incr index -1
        remove_tap_delay $block $name $index
        if {abs([partition_pin_latency $name] - $target) > abs($latency - $target)} {
          add_tap_delay $block $delay_master $name $index
          incr index
          break
        }
        incr changed -1
      } elseif {$latency < $target - $::spine_delay_step / 2 && $changed >= 0} {
        add_tap_delay $block $delay_master $name $index
        if {abs([partition_pin_latency $name] - $target) > abs($latency - $target)} {
          remove_tap_delay $block $name $index
          break
        }
        incr index
        incr changed
      } else {
        break
      }
    }
    puts [format "partition_clock: %s tap changed by %+d delay cells, pin at %.1f ps against %.1f ps" $name $changed [partition_pin_latency $name] $target]
  }
}
