# Placed cells by kind

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
puts "cell_kinds: $stage"

# Name patterns of each kind, first match wins; the rest came from synthesis
set kinds {
  {physical} {TAPCELL* FILLER* DECAP*}
  {spare} {spare_*}
  {clock tree} {clkbuf_* clkload* clock_trunk_* partition_clock_* forwarded_clock_* management_clock_delay_*}
  {port buffers} {input[0-9]* output[0-9]*}
  {scan lockup latches} {scan_lockup_*}
  {hold repair} {hold[0-9]*}
  {setup repair} {rebuffer* split[0-9]* gate_clone*}
  {electrical repair} {load_slew* max_cap* max_length* wire[0-9]* fanout[0-9]*}
}

# Tell a spare cell's state: a tie cell, free with every input on its group's tie net, or used
proc spare_state {block inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set tie [$block findNet spare_${group}_low]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] == 0} {
    return tie
  }
  return [expr {[lsort -unique $inputs] eq [list $tie] ? "free" : "used"}]
}

set counts [dict create]
set spare_states [dict create used 0 free 0 tie 0]
foreach {kind patterns} $kinds {
  dict set counts $kind 0
}
dict set counts synthesized 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  set name [$inst getName]
  set found synthesized
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern [[$inst getMaster] getName]]} {
        set found $kind
        break
      }
    }
    if {$found ne "synthesized"} {
      break
    }
  }
  dict incr counts $found
  if {$found eq "spare"} {
    dict incr spare_states [spare_state [ord::get_db_block] $inst]
  }
}

# Report every kind and the total without the physical cells
set total 0
dict for {kind count} $counts {
  if {$kind eq "spare"} {
    puts [format "cell_kinds: %-20s %7d" "spare, used" [dict get $spare_states used]]
    puts [format "cell_kinds: %-20s %7d" "spare, free" [dict get $spare_states free]]
    puts [format "cell_kinds: %-20s %7d" "spare tie cells" [dict get $spare_states tie]]
  } else {
    puts [format "cell_kinds: %-20s %7d" $kind $count]
  }
  if {$kind ne "physical"} {
    incr total $count
  }
}
puts [format "cell_kinds: %-20s %7d (%d macros apart)" "placed cells" $total $macros]
puts [format "cell_kinds: %-20s %7d" "without spares" [expr {$total - [dict get $counts spare]}]]
