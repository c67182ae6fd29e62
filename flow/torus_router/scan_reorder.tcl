# Top scan chains reordered by clock leaf, once the trees are built
#
# The chains were stitched over the placement, before there was a tree, so neighbouring flops of
# a chain often hang on different leaves. A shift hop between two leaves sees their skew and the
# derate of both clock paths below the point where they part, which on a flop-to-flop hop of a
# few picoseconds of data delay becomes a hold miss and a hold buffer. This script keeps every
# segment of every chain (the flops between a chain's start or lockup latch and the next lockup
# latch) with the same flops, the same lockup latch and the same length, and only orders the
# flops of a segment by the net on their clock pin: the leaves follow one another in the order
# of their flops' mean place in the old chain, and inside a leaf the flops keep their old order.

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan flop that drives a net, through any buffers that repair put on it, or NULL
proc scan_reorder_source_flop {net} {
  while {1} {
    set driver [scan_reorder_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[scan_reorder_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    return NULL
  }
}

# Delete the buffers that drive nothing any more, back towards their source
proc scan_reorder_drop_dangling {block net} {
  set dropped 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq "NULL" || ![scan_reorder_is_buffer [$driver getInst]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set moved 0
  set dropped 0
  set segments 0
  # Each segment ends in a lockup latch named by the stitching
  set latches {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend latches $inst
    }
  }
  foreach latch $latches {
    # Walk the segment back from the latch's data pin
    set flops {}
    set flop [scan_reorder_source_flop [[$latch findITerm D] getNet]]
    while {$flop ne "NULL"} {
      set flops [linsert $flops 0 $flop]
      set flop [scan_reorder_source_flop [[$flop findITerm SI] getNet]]
    }
    if {[llength $flops] < 2} {
      continue
    }
    incr segments
    set head [[[lindex $flops 0] findITerm SI] getNet]
    # Group by leaf, in the order of each leaf's mean place in the old segment
    set leaves [dict create]
    set index 0
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $index $flop]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
      incr index
    }
    set keyed {}
    dict for {leaf entries} $leaves {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $entries]}] $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
      foreach item [dict get $leaves [lindex $entry 1]] {
        lappend order [lindex $item 1]
      }
    }
    incr hops_after [expr {[dict size $leaves] - 1}]
    # Stitch the segment again in the new order, each data pin on its predecessor's output net
    set previous $head
    set old_nets {}
    foreach flop $order {
      set scan_data [$flop findITerm SI]
      set old [$scan_data getNet]
      if {$old ne $previous} {
        $scan_data disconnect
        $scan_data connect $previous
        lappend old_nets $old
        incr moved
      }
      set previous [[$flop findITerm QN] getNet]
    }
    set latch_data [$latch findITerm D]
    set old [$latch_data getNet]
    if {$old ne $previous} {
      $latch_data disconnect
      $latch_data connect $previous
      lappend old_nets $old
      $latch setLocation {*}[[lindex $order end] getLocation]
    }
    foreach net $old_nets {
      incr dropped [scan_reorder_drop_dangling $block $net]
    }
  }
  puts "scan_reorder: $segments segments, hops between clock leaves $hops_before before, $hops_after after; $moved scan data pins moved, $dropped buffers left driving nothing removed"
}
