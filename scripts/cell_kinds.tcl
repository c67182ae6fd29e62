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
set counts [dict create]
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
}

# Report every kind and the total without the physical cells
set total 0
dict for {kind count} $counts {
  puts [format "cell_kinds: %-20s %7d" $kind $count]
  if {$kind ne "physical"} {
    incr total $count
  }
}
puts [format "cell_kinds: %-20s %7d (%d macros apart)" "placed cells" $total $macros]
puts [format "cell_kinds: %-20s %7d" "without spares" [expr {$total - [dict get $counts spare]}]]
