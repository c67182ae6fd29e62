# The top's hold buffers by the loads they feed
#
# Follows each hold buffer's output forward through buffers to the first loads that are not
# buffers and counts it by what they are: a partition's link input, a partition's other input,
# a register's shift data pin (SI), a register's data pin (D), a top output port, or other
# logic. A buffer whose loads are of several kinds counts once, under the first kind in that
# order. A report for the README's open items, not a check: it fails only when it finds no
# layout or no hold buffer.

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set db_file $::env(RESULTS_DIR)/$stage.odb
if {![file readable $db_file]} {
  puts "hold_loads: FAIL $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

set kinds {partition_link_input partition_other_input shift_data data output_port logic}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set found {}
  set frontier [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      lappend found output_port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [expr {[string match link_in* $pin] ? "partition_link_input" : "partition_other_input"}]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend frontier [[$load findITerm Y] getNet]
      } elseif {$pin eq "SI"} {
        lappend found shift_data
      } elseif {$pin eq "D"} {
        lappend found data
      } else {
        lappend found logic
      }
    }
  }
  foreach kind $kinds {
    if {$kind in $found} {
      dict incr counts $kind
      break
    }
  }
}
if {$total == 0} {
  puts "hold_loads: FAIL no hold buffer in $db_file"
  exit 1
}
set counted 0
dict for {kind count} $counts {
  puts [format "hold_loads: %-22s %6d" $kind $count]
  incr counted $count
}
puts [format "hold_loads: %-22s %6d" "no load" [expr {$total - $counted}]]
puts [format "hold_loads: %-22s %6d in %s" total $total $stage]
