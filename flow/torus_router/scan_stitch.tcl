# Top scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster $scan_lockup]
set first_partition [$block findInst [lindex $partition_order 0]]
set die_right [[$block getDieArea] xMax]

# Follow a clock net back through clock gates and buffers to the net of its source
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

# Group the scan flops by clock source, since the management and core domains shift on one
# clock through different trees and need a lockup latch between them.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $source $inst
}

# Take the domains from east to west, the way the chains run from the arm to u_port_xp
set domain_order {}
dict for {source flops} $domains {
  set x_sum 0.0
  foreach flop $flops {
    set x_sum [expr {$x_sum + [lindex [$flop getLocation] 0]}]
  }
  lappend domain_order [list [expr {$x_sum / [llength $flops]}] $source]
}
set domain_order [lmap entry [lsort -real -decreasing -index 0 $domain_order] {lindex $entry 1}]

# Split a domain's flops by height into one lane for each chain, north to south, and order each
# lane east to west in a serpentine over vertical bands
proc lanes_of {flops lane_count band right} {
  set by_height [lsort -integer -decreasing -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 1] $flop}]]
  set count [llength $by_height]
  set lanes {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set keyed {}
    foreach entry [lrange $by_height [expr {$lane * $count / $lane_count}] [expr {($lane + 1) * $count / $lane_count - 1}]] {
      set flop [lindex $entry 1]
      lassign [$flop getLocation] x y
      set column [expr {($right - $x) / $band}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    lappend lanes [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }
  return $lanes
}
set band [expr {round($scan_band * $dbu)}]
set lanes [dict create]
set flop_count 0
foreach source $domain_order {
  dict set lanes $source [lanes_of [dict get $domains $source] $scan_chains $band $die_right]
  incr flop_count [llength [dict get $domains $source]]
  puts "scan_stitch: [llength [dict get $domains $source]] scan flops on clock net [$source getName]"
}
puts "scan_stitch: $flop_count scan flops in $scan_chains chains"

# Stitch each chain from its scan input through a lane of every domain into the first partition
# Each lane ends in a lockup latch on its own clock, which is open while that clock is low, so
# the next domain or partition sees the data half a cycle late.
# The scan inputs sit high on the arm's west edge, so the northern lanes take the higher inputs.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lane [expr {$scan_chains - 1 - $chain}]
  set partition_input [$first_partition findITerm "scan_in\[$chain\]"]
  set previous [$partition_input getNet]
  $partition_input disconnect
  set length 0
  set segment 0
  foreach source $domain_order {
    set flops [lindex [dict get $lanes $source] $lane]
    if {[llength $flops] == 0} {
      continue
    }
    foreach flop $flops {
      set scan_data [$flop findITerm SI]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$segment]
    set latch_output [odb::dbNet_create $block scan_lockup_${chain}_${segment}_q]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $source
    [$latch findITerm Q] connect $latch_output
    $latch setLocation {*}[[lindex $flops end] getLocation]
    $latch setPlacementStatus PLACED
    set previous $latch_output
    incr length [llength $flops]
    incr segment
  }
  $partition_input connect $previous
  puts "scan_stitch: chain $chain has $length flops and $segment lockup latches into [$first_partition getName]/scan_in\[$chain\]"
}
global_connect
