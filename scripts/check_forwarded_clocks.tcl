# Forwarded clock check

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set corner [lindex $corners 0]
set failures 0

proc record {verdict item detail} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts "check_forwarded_clocks: $verdict $::design $::corner $item: $detail"
}

proc finish {} {
  puts "check_forwarded_clocks: [expr {$::failures ? "FAIL" : "PASS"}] $::design $::corner ($::failures failed)"
  exit [expr {$::failures ? 1 : 0}]
}

# Limit, the core tree's skew
# The port budgets count from the mean register arrival, so a forwarded clock has to leave its port
# within the skew limit of the clock tree check (5% of the period) of the registers at the far end.
set clock_name clk_core
set skew_share 0.05
set host_prefix host_
set host_clock clk_core_host
set link_clock_prefix clk_core_link_
set partition_clock_pin clk

# Refuse to judge without the routed layout, its parasitics and the partition's view
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set inputs [list $check_db $check_spef $::env(SDC_FILE)]
if {![info exists ::env(PARTITION_LIB)]} {
  record FAIL input "PARTITION_LIB is not set, so the partitions' insertion delay is unknown"
  finish
}
if {![dict exists $corner_macro_libs $corner]} {
  record FAIL input "no views for the corner $corner"
  finish
}
set partition_view [lindex [dict get $corner_macro_libs $corner] [lsearch -exact $macro_libs $::env(PARTITION_LIB)]]
lappend inputs $partition_view
foreach input $inputs {
  if {![file readable $input]} {
    record FAIL input "$input is missing, so the forwarded clocks cannot be measured"
  }
}
if {$failures} {
  finish
}
puts "check_forwarded_clocks: $check_db with $check_spef at $corner"

# Load the routed level at one corner
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $check_db
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $check_spef

# Compare the trees themselves, as the clock tree check does, without OCV
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Apply a test's change to the loaded layout
if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  record FAIL clock "the constraints define no clock $clock_name"
  finish
}
set period [get_property $clock period]
set skew_limit [expr {$skew_share * $period}]

# Rising edge of each clock in its waveform
sta::redirect_string_begin
report_clock_properties
set clock_report [sta::redirect_string_end]
set rise_edges [dict create]
foreach line [split $clock_report "\n"] {
  if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> name clock_period rise fall]} {
    dict set rise_edges $name $rise
  }
}

# Midway between the early and the late rising arrival of a clock, from its edge; empty if none
proc rise_arrival {pin name} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![dict exists $::rise_edges $name]} {
    return {}
  }
  if {![regexp "\\($name \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2 - [dict get $::rise_edges $name]}
}

# Midway between the least and the greatest rising slew; empty if none
proc rise_slew {pin} {
  sta::redirect_string_begin
  report_slews -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ (-?[\d.]+):(-?[\d.]+)} $text -> least greatest]} {
    return {}
  }
  expr {($least + $greatest) / 2}
}

# Bounds of the first group at or after start whose header matches, as the indices of its braces
proc liberty_group {text pattern start} {
  if {![regexp -indices -start $start $pattern $text header]} {
    return {}
  }
  set open [string first "\{" $text [lindex $header 0]]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $open $index]
        }
      }
    }
  }
  return {}
}

# Piecewise linear in one index, carried on past the ends
proc table_value {index values x} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

# Rising clock tree delay of a macro's clock pin from its view: a dict of min and max at a slew
proc clock_tree_delay {file text cell pin slew} {
  set cell_group [liberty_group $text "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" 0]
  if {$cell_group eq ""} {
    error "$file has no cell $cell"
  }
  set cell_text [string range $text {*}$cell_group]
  set pin_group [liberty_group $cell_text "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" 0]
  if {$pin_group eq ""} {
    error "$file has no pin $cell/$pin"
  }
  set pin_text [string range $cell_text {*}$pin_group]
  set delays [dict create]
  set start 0
  while {[set timing [liberty_group $pin_text {timing\s*\(\s*\)\s*\{} $start]] ne ""} {
    set start [lindex $timing 1]
    set timing_text [string range $pin_text {*}$timing]
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $timing_text -> side]} {
      continue
    }
    if {![regexp {cell_rise\s*\(\s*"?([^")\s]*)"?\s*\)} $timing_text -> template]} {
      error "$file gives $cell/$pin no rising ${side}_clock_tree_path"
    }
    set table_group [liberty_group $timing_text {cell_rise\s*\(} 0]
    set table_text [string range $timing_text {*}$table_group]
    regexp {values\s*\(([^;]*)\)\s*;} $table_text -> value_text
    set values [regexp -all -inline {\-?[\d.]+(?:[eE][-+]?\d+)?} [string map {\\ { }} $value_text]]
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table_text -> index_text]} {
      set template_group [liberty_group $text "lu_table_template\\s*\\(\\s*\"?$template\"?\\s*\\)\\s*\\\{" 0]
      if {$template_group eq "" || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text {*}$template_group] -> index_text]} {
        if {[llength $values] != 1} {
          error "$file has no index for the template $template"
        }
        set index_text 0
      }
    }
    set index [split [string map {" " ""} $index_text] ,]
    if {[llength $values] != 1 && [llength $values] != [llength $index]} {
      error "$file gives $cell/$pin a ${side}_clock_tree_path table of [llength $values] values on [llength $index] slews"
    }
    dict set delays $side [table_value $index $values $slew]
  }
  foreach side {min max} {
    if {![dict exists $delays $side]} {
      error "$file gives $cell/$pin no ${side}_clock_tree_path"
    }
  }
  return $delays
}

# Read the partition's view once
set channel [open $partition_view]
if {[string match *.gz $partition_view]} {
  zlib push gunzip $channel
}
set partition_text [read $channel]
close $channel

# Registers of the core tree, less macros
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  dict set sinks [get_full_name $cell] $pin
}

# Host reference, the mean arrival at the top registers on host port paths
set host_inputs [get_ports -quiet -filter "direction == input" ${host_prefix}*]
set host_outputs [get_ports -quiet -filter "direction == output" ${host_prefix}*]
set host_ends {}
if {[llength $host_inputs]} {
  set host_ends [concat $host_ends [get_fanout -from $host_inputs -endpoints_only]]
}
if {[llength $host_outputs]} {
  set host_ends [concat $host_ends [get_fanin -to $host_outputs -startpoints_only]]
}
set host_sinks [dict create]
foreach pin $host_ends {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $sinks $name]} {
    dict set host_sinks $name [dict get $sinks $name]
  }
}
set host_arrivals {}
dict for {name pin} $host_sinks {
  set time [rise_arrival $pin $clock_name]
  if {$time ne ""} {
    lappend host_arrivals $time
  }
}

# Offset of one port from its reference
proc judge {port reference detail} {
  set arrival [rise_arrival [get_ports $port] $port]
  if {$arrival eq ""} {
    record FAIL $port "no rising arrival of $port at its port"
    return
  }
  set offset [expr {$arrival - $reference}]
  record [expr {abs($offset) <= $::skew_limit ? "PASS" : "FAIL"}] $port \
    [format "%+.1f ps, port %.1f ps against %.1f ps at %s, at most %.1f ps either way (%.0f%% of %.0f ps)" \
      $offset $arrival $reference $detail $::skew_limit [expr {100 * $::skew_share}] $::period]
}

# Host clock against the host registers
if {[llength [get_clocks -quiet $host_clock]] == 0 || [llength [get_ports -quiet $host_clock]] == 0} {
  record FAIL $host_clock "the layout or the constraints have no forwarded clock $host_clock"
} elseif {[llength $host_arrivals] == 0} {
  record FAIL $host_clock "no register of $clock_name with an arrival lies on a ${host_prefix}* port path"
} else {
  set host_mean [expr {[tcl::mathop::+ {*}$host_arrivals] / [llength $host_arrivals]}]
  judge $host_clock $host_mean "the mean of [llength $host_arrivals] host registers"
}

# Link clocks against their partitions' registers
# The partition's insertion delay is the mean of its view's min and max clock tree paths at the
# slew that its clock pin sees.
foreach instance $partition_order {
  set link [string map {u_port_ ""} $instance]
  set port $link_clock_prefix$link
  if {[llength [get_clocks -quiet $port]] == 0 || [llength [get_ports -quiet $port]] == 0} {
    record FAIL $port "the layout or the constraints have no forwarded clock $port"
    continue
  }
  set pin [get_pins -quiet $instance/$partition_clock_pin]
  if {[llength $pin] == 0} {
    record FAIL $port "the layout has no pin $instance/$partition_clock_pin"
    continue
  }
  set pin_arrival [rise_arrival $pin $clock_name]
  set slew [rise_slew $pin]
  if {$pin_arrival eq "" || $slew eq ""} {
    record FAIL $port "no rising arrival or slew of $clock_name at $instance/$partition_clock_pin"
    continue
  }
  if {[catch {clock_tree_delay $partition_view $partition_text $partition $partition_clock_pin $slew} tree]} {
    record FAIL $port $tree
    continue
  }
  set insertion [expr {([dict get $tree min] + [dict get $tree max]) / 2}]
  judge $port [expr {$pin_arrival + $insertion}] \
    [format "%s's registers (pin %.1f ps, insertion %.1f ps)" $instance $pin_arrival $insertion]
}

finish
