# Partition clock spine

# The tree builder reaches the six partitions' clock pins up to 190 ps apart, although their views
# give each the same insertion delay, and the link ports, which run from the die edge straight
# onto the partitions' pins, leave the top no room to mend that with delay cells. So the pins are
# held out of the tree and fed after it by a spine of their own: it leaves the test clock mux,
# runs down the arm and west along the foot of the strip, and each partition's tap is delayed
# until the slack of its link ports is even on both sides.

# Take the partitions' clock pins off the core clock net, ahead of the tree
proc detach_partition_clocks {} {
  set block [ord::get_db_block]
  foreach name $::partition_order {
    set pin [[$block findInst $name] findITerm clk]
    $pin disconnect
  }
  puts "partition_clock: [llength $::partition_order] partition clock pins held out of the tree"
}

# Place a new buffer between a net and a new output net, fixed where it is put
proc spine_buffer {block master name input x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Slack that a later partition clock loses and slack that it gains, over the loaded corners
# A later clock costs the link inputs hold and the link outputs setup, and gives the inputs setup
# and the outputs hold. The clock is in the middle when the worst of each pair is equal.
proc link_balance {name} {
  set port [string range $name end-1 end]
  set inputs [get_pins $name/link_in_*]
  set outputs [get_ports link_${port}_out_*]
  set slacks {}
  foreach {pins side} [list $inputs min $outputs max $inputs max $outputs min] {
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks $worst
  }
  lassign $slacks input_hold output_setup input_setup output_hold
  list [expr {min($input_hold, $output_setup)}] [expr {min($input_setup, $output_hold)}]
}

# Build the spine from the mux output, then delay each tap until its link slack is even
proc build_partition_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set spine_master [$db findMaster $::spine_cell]
  set tap_master [$db findMaster $::tap_cell]
  set delay_master [$db findMaster $::spine_delay_cell]
  set root_delay_master [$db findMaster $::root_delay_cell]

  # Start at the mux, the root of the core tree
  set mux [$block findInst $::clock_mux]
  set root [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] mux_x mux_y
  set x [expr {double($mux_x) / $dbu}]
  set y [expr {double($mux_y) / $dbu}]

  # Run down the arm, then west along the foot of the strip, with a buffer every step
  set partition_top [[[$block findInst [lindex $::partition_order 0]] getBBox] yMax]
  set spine_y [expr {double($partition_top) / $dbu + $::spine_rise}]
  set points {}
  for {set at [expr {$y - $::spine_step}]} {$at > $spine_y} {set at [expr {$at - $::spine_step}]} {
    lappend points [list $x $at]
  }
  set west_end [expr {[[[[$block findInst [lindex $::partition_order 0]] findITerm clk] getBBox] xMin] / double($dbu)}]
  for {set at $x} {$at > $west_end + $::spine_step / 2} {set at [expr {$at - $::spine_step}]} {
    lappend points [list $at $spine_y]
  }
  set net $root
  set stages {}
  set index 0
  foreach point $points {
    set inst [spine_buffer $block $spine_master partition_clock_spine_$index $net {*}$point]
    set net [[$inst findITerm Y] getNet]
    lappend stages [list [lindex $point 0] $net]
    incr index
  }

  # Tap each partition from the last spine stage east of its pin
  set taps {}
  foreach name $::partition_order {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set feed $root
    foreach stage $stages {
      lassign $stage stage_x stage_net
      if {$stage_x >= $pin_x} {
        set feed $stage_net
      }
    }
    set tap [spine_buffer $block $tap_master partition_clock_tap_$name $feed $pin_x $spine_y]
    $pin connect [[$tap findITerm Y] getNet]
    dict set taps $name $tap
  }
  puts "partition_clock: spine of [llength $stages] buffers from [$mux getName], taps for [dict size $taps] partitions"

  # Legalize the spine, then time it
  uplevel #0 {
    settle_regions
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }

  # Delay the core tree behind the mux until the latest partition's link slack is even
  # The spine cannot reach the far partitions early enough for a tree as fast as the top's own.
  set root_delays 0
  while {$root_delays < $::spine_delay_limit} {
    set latest 1e9
    dict for {name tap} $taps {
      lassign [link_balance $name] losing gaining
      set latest [expr {min($latest, $losing - $gaining)}]
    }
    if {$latest > -$::root_delay_step / 2} {
      break
    }
    set delay [odb::dbInst_create $block $root_delay_master partition_clock_root_delay_$root_delays]
    set delayed [odb::dbNet_create $block partition_clock_root_delay_${root_delays}_clk]
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![string match partition_clock_spine_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$delay findITerm A] connect $root
    [$delay findITerm Y] connect $delayed
    $delay setLocation $mux_x $mux_y
    $delay setPlacementStatus PLACED
    incr root_delays
    estimate_parasitics -placement
  }
  puts "partition_clock: core tree delayed by $root_delays cells behind the mux"

  # Delay each tap until the slack of its link ports is even
  dict for {name tap} $taps {
    set added 0
    lassign [link_balance $name] losing gaining
    while {$losing - $gaining > $::spine_delay_step && $added < $::spine_delay_limit} {
      set input [[$tap findITerm A] getNet]
      lassign [$tap getLocation] tap_x tap_y
      set delay [odb::dbInst_create $block $delay_master partition_clock_delay_${name}_$added]
      set delayed [odb::dbNet_create $block partition_clock_delay_${name}_${added}_clk]
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delayed
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $delayed
      $delay setLocation $tap_x $tap_y
      $delay setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
      lassign [link_balance $name] losing gaining
    }
    puts [format "partition_clock: %s tap delayed by %d cells, link slack %.1f ps and %.1f ps either side" $name $added $losing $gaining]
  }

  # Keep later repairs off the spine
  foreach inst [$block getInsts] {
    if {[string match partition_clock_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  uplevel #0 {
    settle_regions
    detailed_placement
    estimate_parasitics -placement
  }
}

# Management tree delay for scan shift
# Shift clocks both domains from ref_clk: the core registers through the test clock mux and the
# core tree, the management registers through their own much shorter tree. Left so, hold repair
# in shift pads every core-to-management path by the difference, and those paths are crossings
# with a bound of one core period in functional mode. So the management tree is delayed at its
# root until its registers are clocked with the core registers in shift. Functional mode loses
# nothing by it, since its crossings ignore clock latency and the register port has 4 ns.

# Whether the tree below a pin reaches the given pin, through buffers and inverters
proc clock_branch_reaches {iterm target} {
  if {$iterm eq $target} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match *BUF* [[$inst getMaster] getName]] && ![string match *INV* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [clock_branch_reaches $sink $target]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc balance_management_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set delay_master [$db findMaster $::root_delay_cell]

  # Find the mux inputs fed by ref_clk and by the PLL
  set mux [$block findInst $::clock_mux]
  set reference_pin ""
  set pll_pin ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$mux getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "balance_management_tree: no timing pin for [$mux getName]/[[$iterm getMTerm] getName]"
    }
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_mgmt" in $clock_names} {
      set reference_pin $iterm
      set reference_arrival [get_property $pin arrival_max_rise]
    } elseif {"clk_core" in $clock_names} {
      set pll_arrival [get_property $pin arrival_max_rise]
      set pll_pin $iterm
    }
  }
  if {$reference_pin eq "" || $pll_pin eq ""} {
    error "balance_management_tree: no ref_clk or PLL input found on [$mux getName]"
  }

  # Walk down from ref_clk to the first net where the management tree leaves the mux's branch
  set net [[$block findBTerm ref_clk] getNet]
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {$inst eq $mux} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  set management_sinks {}
  foreach sink $sinks {
    if {![clock_branch_reaches $sink $reference_pin]} {
      lappend management_sinks $sink
    }
  }
  if {[llength $management_sinks] == 0} {
    error "balance_management_tree: the management tree does not leave the mux's branch at [$net getName]"
  }

  # Delay the management branch until its mean arrival matches the core registers' in shift
  set target [expr {[mean_clock_arrival clk_core SS] + $reference_arrival - $pll_arrival}]
  lassign [[[lindex $management_sinks 0] getInst] getLocation] at_x at_y
  set added 0
  set feed $net
  while {[mean_clock_arrival clk_mgmt SS] < $target - $::root_delay_step / 2 && $added < 2 * $::spine_delay_limit} {
    set delay [odb::dbInst_create $block $delay_master management_clock_delay_$added]
    set delayed [odb::dbNet_create $block management_clock_delay_${added}_clk]
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    foreach sink $management_sinks {
      $sink disconnect
      $sink connect $delayed
    }
    $delay setLocation $at_x $at_y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    set feed $delayed
    incr added
    estimate_parasitics -placement
  }
  puts [format "partition_clock: management tree delayed by %d cells, mean arrival %.1f ps against %.1f ps for the core registers in shift" \
    $added [mean_clock_arrival clk_mgmt SS] $target]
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
  set root [[[$block findInst $::clock_mux] findITerm Y] getNet]
  feed_forwarded_clock clk_core_host [dict get $buffers clk_core_host] $root {mean_arrival $::host_clock_pins} 0.0

  uplevel #0 {
    settle_regions
    detailed_placement
    estimate_parasitics -placement
  }
}

# Partition clock taps on the routed layout
# Extraction moves the link ports' slack by up to 40 ps from the estimate that the taps were
# balanced on, and sign-off's own extraction by some 35 ps more. So, once routed, a tap whose
# link ports miss on one side while the other has room gains or loses delay cells at its end,
# until both sides keep the tap margin or the two are even. A cell's loads move with it, the
# forwarded link clock among them, and the changed nets are routed again.
proc move_loads {from to} {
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
  }
}

proc rebalance_partition_taps {{tap_margin 40.0}} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::spine_delay_cell]
  foreach name $::partition_order {
    set changed 0
    set index 0
    while {[$block findInst partition_clock_delay_${name}_$index] ne "NULL"} {
      incr index
    }
    lassign [link_balance $name] losing gaining
    while {abs($changed) < $::spine_delay_limit} {
      set tap [$block findInst partition_clock_tap_$name]
      if {$losing < $tap_margin && $gaining > $losing + 2 * $::spine_delay_step && $index > 0} {
        # Take the last delay cell out
        incr index -1
        set delay [$block findInst partition_clock_delay_${name}_$index]
        set output [[$delay findITerm Y] getNet]
        move_loads $output [[$delay findITerm A] getNet]
        $delay setDoNotTouch 0
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr changed -1
      } elseif {$gaining < $tap_margin && $losing > $gaining + 2 * $::spine_delay_step} {
        # Put a delay cell in front of the tap and its neighbours on the same net
        set input [[$tap findITerm A] getNet]
        set delay [odb::dbInst_create $block $delay_master partition_clock_delay_${name}_$index]
        set output [odb::dbNet_create $block partition_clock_delay_${name}_${index}_clk]
        move_loads $input $output
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $output
        $delay setLocation {*}[$tap getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        incr index
        incr changed
      } else {
        break
      }
      lassign [link_balance $name] losing gaining
    }
    puts [format "partition_clock: %s tap changed by %+d delay cells, link slack %.1f ps and %.1f ps either side" $name $changed $losing $gaining]
  }
}
