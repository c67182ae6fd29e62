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
  set points {}
  for {set at [expr {$y - $::spine_step}]} {$at > $::spine_y} {set at [expr {$at - $::spine_step}]} {
    lappend points [list $x $at]
  }
  set west_end [expr {[[[[$block findInst [lindex $::partition_order 0]] findITerm clk] getBBox] xMin] / double($dbu)}]
  for {set at $x} {$at > $west_end + $::spine_step / 2} {set at [expr {$at - $::spine_step}]} {
    lappend points [list $at $::spine_y]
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
    set tap [spine_buffer $block $tap_master partition_clock_tap_$name $feed $pin_x $::spine_y]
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
    if {$latest > -$::root_delay_step} {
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
    while {$losing - $gaining > 2 * $::spine_delay_step && $added < $::spine_delay_limit} {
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
