# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set lockup_master [$db findMaster $scan_lockup]

# Remove a cell that drives nothing, and the cells before it that then drive nothing
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Order the scan flops in a serpentine over horizontal bands, north to south
set band [expr {round($scan_band * $dbu)}]
set die_top [[$block getDieArea] yMax]
set keyed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {($die_top - $y) / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName]]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend order [$block findInst [lindex $entry 2]]
}
set flop_count [llength $order]
puts "scan_stitch: $flop_count scan flops in $scan_chains chains"

# Stitch each chain from its scan input through its flops to a lockup latch at its scan output
# The latch is open while the clock is low, so the next chain's first flop sees the data half a cycle late.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  foreach flop [lrange $order $first $last] {
    set scan_data [$flop findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Take the scan output from its tie and give it the lockup latch
  set port [$block findBTerm "scan_out\[$chain\]"]
  set scan_output [$port getNet]
  set drivers {}
  set loads 0
  foreach iterm [$scan_output getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    set scan_output [odb::dbNet_create $block scan_out_$chain]
    $port connect $scan_output
  } else {
    foreach iterm $drivers {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $scan_output
  set tail [lindex $order $last]
  $latch setLocation {*}[$tail getLocation]
  $latch setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [expr {$last - $first + 1}] flops, from [[lindex $order $first] getName] to [$tail getName]"
}
global_connect
