# Crosstalk on the routed top

source $::env(FLOW_DIR)/torus_router/settings.tcl
puts "crosstalk: $::env(CROSSTALK_MODE) at $::env(LIB_CORNER)"

# Judge setup at the slow corner and hold at the fast one, each in a session of its own
# With both corners loaded, the hold slack at SS read 7.9 ps better with crosstalk.
if {$::env(LIB_CORNER) ni {SS FF}} {
  puts "crosstalk: ERROR corner $::env(LIB_CORNER) is neither SS nor FF"
  exit 1
}
set corners [list $::env(LIB_CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/6_final.odb

# Drop the aim that the repair stages keep in the database, so that plain timing comes first
set_signoff_aim -off
set_signoff_parts -reset
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Set the session's own names after the constraints, which use some of the same names
set mode $::env(CROSSTALK_MODE)
set corner $::env(LIB_CORNER)
set session ${mode}_$corner
set reports $::env(REPORTS_DIR)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# Read the extraction with its couplings listed by pairs of nets
# Plain timing still counts them as grounded capacitance, as sign-off does.
set spef $::env(SPEF_FILE)
if {![file exists $spef] || [file size $spef] == 0} {
  puts "crosstalk: ERROR $spef is missing or empty"
  exit 1
}
read_spef -keep_capacitive_coupling $spef
with_output_to_variable text { report_net_couplings }
if {![regexp {(\d+) of (\d+) nets have their couplings listed} $text - listed total]
    || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text - wire_cap coupled_cap]
    || $listed < $total || $wire_cap == 0} {
  puts "crosstalk: ERROR $spef leaves nets without wires or couplings"
  exit 1
}

# Refuse an extraction that leaves a loaded net out
# The drivers that it may leave out are outputs with no load, such as unused adder carries.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare] > 0} {
  puts "crosstalk: ERROR $spef leaves [llength $bare] loaded nets without parasitics, such as [lindex $bare 0]"
  exit 1
}
puts [format "crosstalk: %d nets read, %.0f fF of wire, %.0f fF of it coupled" $listed $wire_cap $coupled_cap]

# Take the worst slack and the total negative slack of the judged side
proc figures {} {
  set worst [worst_slack -$::side]
  set total [total_negative_slack -$::side]
  foreach value [list $worst $total] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      puts "crosstalk: ERROR no $::check slack in $::session"
      exit 1
    }
  }
  list $worst $total
}
set plain [figures]

# Time without neighbours, then with them, all else equal
# The fitted terms (share, stacks, early factor) and the virtual clocks' following of the tree
# are held off, so that the two differ by what switching neighbours do alone.
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 0
set without [figures]
if {abs([lindex $without 0] - [lindex $plain 0]) > 0.05 || abs([lindex $without 1] - [lindex $plain 1]) > 0.05} {
  puts "crosstalk: ERROR the aim without crosstalk reads $without against $plain without it"
  exit 1
}

# Collect each net's driver and loads
set records {}
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [list $pin cell]
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [list $port port]
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] == 1 && [llength $loads] > 0} {
    lassign [lindex $drivers 0] driver driver_type
    lappend records [list [get_full_name $net] $driver $driver_type $loads]
  }
}

# Record arrivals at every pin and the delays of the arcs into every driver
proc arrival {object transition} {
  set value [get_property $object arrival_${::side}_$transition]
  expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}
}
proc snapshot {} {
  set state [dict create]
  foreach record $::records {
    lassign $record net driver driver_type loads
    set times {}
    foreach pin [concat [list $driver] $loads] {
      lappend times [arrival $pin rise] [arrival $pin fall]
    }
    set arcs {}
    if {$driver_type eq "cell"} {
      foreach edge [get_timing_edges -to $driver] {
        lappend arcs [get_property $edge delay_${::side}_rise] [get_property $edge delay_${::side}_fall]
      }
    }
    dict set state $net [list $times $arcs]
  }
  return $state
}
set before [snapshot]

set_signoff_parts -crosstalk_terms 1
set with [figures]
set after [snapshot]

# Take each net's change of stage delay, its driver's arcs and its wire
# The coupled timing keeps the slews, so a net's neighbours move its own stage alone.
proc further {a b} {
  expr {$::side eq "max" ? max($a, $b) : min($a, $b)}
}
set deltas {}
foreach record $records {
  lassign $record net driver driver_type loads
  lassign [dict get $before $net] times_before arcs_before
  lassign [dict get $after $net] times_after arcs_after
  set delta ""
  foreach transition {0 1} {
    set driver_before [lindex $times_before $transition]
    set driver_after [lindex $times_after $transition]
    if {$driver_before eq "" || $driver_after eq ""} {
      continue
    }
    set wire ""
    for {set index [expr {2 + $transition}]} {$index < [llength $times_before]} {incr index 2} {
      set load_before [lindex $times_before $index]
      set load_after [lindex $times_after $index]
      if {$load_before ne "" && $load_after ne ""} {
        set change [expr {($load_after - $driver_after) - ($load_before - $driver_before)}]
        set wire [expr {$wire eq "" ? $change : [further $wire $change]}]
      }
    }
    if {$wire eq ""} {
      continue
    }
    set cell 0.0
    for {set index $transition} {$index < [llength $arcs_before]} {incr index 2} {
      set arc_before [lindex $arcs_before $index]
      set arc_after [lindex $arcs_after $index]
      if {[string is double -strict $arc_before] && [string is double -strict $arc_after]} {
        set cell [further $cell [expr {$arc_after - $arc_before}]]
      }
    }
    set stage [expr {$cell + $wire}]
    set delta [expr {$delta eq "" ? $stage : [further $delta $stage]}]
  }
  if {$delta ne ""} {
    lappend deltas [list $net $delta $driver $driver_type $loads]
  }
}
if {[llength $deltas] == 0} {
  puts "crosstalk: ERROR no net has a timed stage in $session"
  exit 1
}
set deltas [lsort -real -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $deltas]

# Name the drivers of the trunk and the taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instance_of {pin} {
  get_full_name [get_property $pin instance]
}
proc master_of {pin} {
  get_property [get_property $pin instance] ref_name
}
set trunk_patterns {u_pll/clk_out u_clock_reset.u_root.u_buffer/Y u_clock_reset.u_test_mux.u_mux/Y clock_trunk_*/Y
  partition_clock_head/Y partition_clock_west_*/Y partition_clock_east_*/Y partition_clock_root_delay_*/Y
  partition_clock_branch_delay_*/Y}
set tap_patterns {partition_clock_tap_*/Y partition_clock_delay_*/Y}

# Follow the resets from their ports and synchronizers through buffers and inverters
set reset_sources [list [get_ports core_rst_n] [get_ports mgmt_rst_n]]
foreach pattern {u_clock_reset.*.u_bypass u_clock_reset.fanout_rst_n* u_clock_reset.port_rst_n* u_clock_reset.top_rst_n*} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "crosstalk: ERROR no reset source matches $pattern"
    exit 1
  }
  foreach cell $cells {
    lappend reset_sources {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set reset_nets [dict create]
set queue [lmap source $reset_sources {get_nets -of_objects $source}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set net_name [get_full_name $net]
  if {[dict exists $reset_nets $net_name]} {
    continue
  }
  dict set reset_nets $net_name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[regexp {^(BUF|INV|HB)} [master_of $pin]]} {
      foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}
foreach pin [all_registers -async_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set reset_nets [get_full_name $net] 1
  }
}

# Read the hub's box from the floorplan report
set hub_box ""
set file [open $::env(RESULTS_DIR)/reports/2_1_floorplan.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^hub_box_um ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line - x0 y0 x1 y1]} {
    set hub_box [list $x0 $y0 $x1 $y1]
  }
}
close $file
if {$hub_box eq ""} {
  puts "crosstalk: ERROR the floorplan report gives no hub box"
  exit 1
}

# Tell a net's kinds, its driver's cell, its fanout and its routed length
proc describe {net driver driver_type loads} {
  if {$driver_type eq "cell"} {
    set driver_cell [instance_of $driver]
    set master [master_of $driver]
  } else {
    set driver_cell [get_full_name $driver]
    set master port
  }
  set kinds {}
  foreach pattern $::trunk_patterns {
    if {[string match $pattern [get_full_name $driver]]} {
      set kinds [list "clock trunk"]
    }
  }
  foreach pattern $::tap_patterns {
    if {[string match $pattern [get_full_name $driver]]} {
      set kinds [list "clock tap"]
    }
  }
  set db_net [$::block findNet $net]
  if {$kinds eq {} && $db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
    set kinds [list "clock tree"]
  }
  if {[dict exists $::reset_nets $net]} {
    lappend kinds "reset tree"
  }
  if {[string match u_port_* $driver_cell] && $kinds eq {}} {
    lappend kinds "partition output"
  }
  set in_hub [expr {$driver_type eq "cell"}]
  lassign $::hub_box x0 y0 x1 y1
  foreach pin [concat [list $driver] $loads] {
    if {[get_property $pin is_port]} {
      set in_hub 0
      continue
    }
    set cell [instance_of $pin]
    if {[string match u_port_* $cell] && $pin ne $driver && [get_full_name $pin] ne "$cell/clk" && "partition input" ni $kinds} {
      lappend kinds "partition input"
    }
    set box [[$::block findInst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      set in_hub 0
    }
  }
  set length 0.0
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    set length [expr {[[$db_net getWire] getLength] / double($::dbu)}]
  }
  if {$kinds eq {}} {
    set kinds [list [expr {$in_hub ? "hub" : "other"}]]
  }
  list [join $kinds ", "] $master [llength $loads] $length
}

# Sum up by kind, and keep the trunk, the taps and the first clock, reset and partition input nets
set kind_order {"clock trunk" "clock tap" "clock tree" "reset tree" "partition input" "partition output" "hub" "other"}
set by_kind [dict create]
foreach kind $kind_order {
  dict set by_kind $kind [list 0 0 "" ""]
}
set top {}
set watched {}
set descriptions [dict create]
set rank 0
foreach entry $deltas {
  lassign $entry net delta driver driver_type loads
  set description [describe $net $driver $driver_type $loads]
  dict set descriptions $net $description
  incr rank
  if {$rank <= 20} {
    lappend top [list $rank $net $delta {*}$description $driver]
  }
  foreach name [split [lindex $description 0] ,] {
    set kind [string trim $name]
    lassign [dict get $by_kind $kind] count large worst worst_net
    incr count
    if {abs($delta) > 10.0} {
      incr large
    }
    if {$worst eq ""} {
      set worst $delta
      set worst_net $net
    }
    dict set by_kind $kind [list $count $large $worst $worst_net]
  }
  foreach {kind limit} {"clock trunk" all "clock tap" all "clock tree" 5 "reset tree" 20 "partition input" 20} {
    if {[string first $kind [lindex $description 0]] >= 0} {
      if {$limit eq "all" || [incr shown($kind)] <= $limit} {
        lappend watched [list $rank $net $delta {*}$description $driver]
      }
      break
    }
  }
}

# Worst ends with crosstalk
set ends {}
foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 9]
set missed [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set driver_slack_with [dict create]
foreach row [concat $top $watched] {
  dict set driver_slack_with [lindex $row 1] [get_property [lindex $row end] slack_$side]
}

# Go back to the quiet timing for the same ends and drivers
set_signoff_parts -crosstalk_terms 0
set paths {}
foreach end $ends {
  lassign $end slack_with start finish
  set quiet [lindex [find_timing_paths -path_delay $side -from $start -to $finish] 0]
  set slack_without [expr {$quiet eq "" ? "" : [get_property $quiet slack]}]
  lappend paths [list [get_full_name $start] [get_full_name $finish] $slack_without $slack_with]
}
set driver_slack_without [dict create]
foreach row [concat $top $watched] {
  dict set driver_slack_without [lindex $row 1] [get_property [lindex $row end] slack_$side]
}

# Write the report
proc signed {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return "-"
  }
  format %+.1f $value
}
set verdict [expr {[lindex $with 0] >= 0 ? "met" : "MISS"}]
set summary [format "crosstalk: %s %s %s without %s with %s ps, TNS %.1f and %.1f ps, %s" \
  $mode $corner $check [signed [lindex $without 0]] [signed [lindex $with 0]] [lindex $without 1] [lindex $with 1] $verdict]
set report [open $reports/crosstalk_$session.txt w]
puts $report "$mode mode at $corner, $check"
puts $report ""
puts $report $summary
puts $report [format "ends that miss with crosstalk: %d" $missed]
puts $report [format "extraction: %d nets, %.0f fF of wire, %.0f fF coupled" $listed $wire_cap $coupled_cap]
puts $report [format "nets with a timed stage: %d" [llength $deltas]]
puts $report ""
puts $report "Nets by kind (delay change of the driver's arcs and the wire, ps)"
puts $report [format "%-18s %7s %9s %9s  %s" kind nets "over 10" worst "worst net"]
foreach kind $kind_order {
  lassign [dict get $by_kind $kind] count large worst worst_net
  puts $report [format "%-18s %7d %9d %9s  %s" $kind $count $large [signed $worst] $worst_net]
}
proc net_rows {report rows} {
  puts $report [format "%5s %8s  %-29s %6s %8s %9s %9s  %-14s %s" rank delta kind fanout "wire um" without with net driver]
  foreach row $rows {
    lassign $row rank net delta kind master fanout length driver
    puts $report [format "%5d %8s  %-29s %6d %8.1f %9s %9s  %-14s %s (%s)" $rank [signed $delta] $kind $fanout $length \
      [signed [dict get $::driver_slack_without $net]] [signed [dict get $::driver_slack_with $net]] $net [get_full_name $driver] $master]
  }
}
puts $report ""
puts $report "The 20 nets with the largest change (slack at the driver without and with crosstalk)"
net_rows $report $top
puts $report ""
puts $report "Clock trunk and taps, and the first clock tree, reset tree and partition input nets"
net_rows $report $watched
puts $report ""
puts $report "Worst ends with crosstalk (same start and end without it)"
puts $report [format "%9s %9s  %s" without with "start -> end"]
foreach path $paths {
  lassign $path start finish slack_without slack_with
  puts $report [format "%9s %9s  %s -> %s" [signed $slack_without] [signed $slack_with] $start $finish]
}
close $report

# List the rules of the trunk, taps and reset trees
# The rules and couplings are the same in every session, so the slow functional one lists them.
if {$mode eq "func" && $corner eq "SS"} {
  set deltas_of [dict create]
  foreach entry $deltas {
    dict set deltas_of [lindex $entry 0] [lindex $entry 1]
  }
  set file [open $reports/crosstalk_rules.txt w]
  puts $file "Non-default rules of the routed top"
  foreach rule [$block getNonDefaultRules] {
    set users 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule} {
        incr users
      }
    }
    puts $file ""
    puts $file "[$rule getName] on $users nets"
    puts $file [format "%-6s %9s %9s %11s %11s" layer width spacing "default w" "default s"]
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      puts $file [format "%-6s %9.3f %9.3f %11.3f %11.3f" [$layer getName] [expr {[$layer_rule getWidth] / double($dbu)}] \
        [expr {[$layer_rule getSpacing] / double($dbu)}] [expr {[$layer getWidth] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}]]
    }
  }
  puts $file ""
  puts $file "Trunk, tap and reset tree nets (coupled share of the wire's capacitance, setup change at SS)"
  puts $file [format "%-29s %-10s %8s %8s %8s %6s %8s  %s" kind rule "wire um" "wire fF" coupled share delta net]
  set rule_nets 0
  foreach record $records {
    lassign $record net driver driver_type loads
    if {[dict exists $descriptions $net]} {
      set description [dict get $descriptions $net]
    } else {
      set description [describe $net $driver $driver_type $loads]
    }
    if {![regexp {clock trunk|clock tap|reset tree} [lindex $description 0]]} {
      continue
    }
    set rule [[$block findNet $net] getNonDefaultRule]
    with_output_to_variable text { report_net_couplings $net }
    if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text - wire coupled]} {
      set wire 0.0
      set coupled 0.0
    }
    set change "-"
    if {[dict exists $deltas_of $net]} {
      set change [signed [dict get $deltas_of $net]]
    }
    puts $file [format "%-29s %-10s %8.1f %8.2f %8.2f %5.0f%% %8s  %s" [lindex $description 0] \
      [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [lindex $description 3] $wire $coupled \
      [expr {$wire > 0 ? 100.0 * $coupled / $wire : 0.0}] $change $net]
    incr rule_nets
  }
  close $file
  puts "crosstalk: rules of $rule_nets trunk, tap and reset tree nets listed"
}

# Leave the verdict line for the make target
set file [open $reports/crosstalk_$session.summary w]
puts $file $summary
close $file
puts $summary
