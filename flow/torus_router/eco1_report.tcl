# ECO 1 timing report

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_final.odb
set_mode func
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Find the spare cells that the change joined
# A used cell has an input off its group's tie net.
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> group kind]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "spare_${group}_low"} {
      lappend used [$inst getName]
      break
    }
  }
}
puts "eco1_report: [llength $used] spare cells joined"
if {[llength $used] == 0} {
  error "eco1_report: no spare cell is joined in $results/6_final.odb"
}

# Place the joined register on the management clock tree
# The latest arrivals are the slow corner's and the earliest the fast one's.
set sinks 0
set latest {}
set earliest {}
foreach pin [get_pins -hierarchical */CLK] {
  if {"clk_mgmt" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  incr sinks
  lappend latest [get_property $pin arrival_max_rise]
  lappend earliest [get_property $pin arrival_min_rise]
}
foreach name $used {
  if {[string match *SDFH* $name]} {
    set pin [get_pins $name/CLK]
    set line [format "eco1_report: %s is one of %d sinks of clk_mgmt, at %.1f ps (SS) and %.1f ps (FF); all sinks lie from %.1f to %.1f ps and from %.1f to %.1f ps" \
      $name $sinks [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest] [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$earliest]]
    puts $line
  }
}

# Time scan shift beside the functional mode
source $::env(FLOW_DIR)/torus_router/repair_scope.tcl
add_scan_mode
set_mode func
set_case_analysis 0 [get_ports scan_en]
read_spef $results/6_final.spef

# Measure how far each joined spare reaches: to the drivers of its inputs and the loads of its
# output, other spares aside
proc reach {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [string match spare_* [$other_inst getName]]} {
        continue
      }
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      set other_box [$other_inst getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  return [expr {double($farthest) / [$::block getDbUnitsPerMicron]}]
}

set out [open $reports/eco1_reach.txt w]
puts $out [format "%-24s %10s" cell "reach um"]
set reaches {}
foreach name [lsort -dictionary $used] {
  set distance [reach [$block findInst $name]]
  lappend reaches $distance
  puts $out [format "%-24s %10.1f" $name $distance]
}
set line [format "eco1_report: joined spares reach %.1f um at most and %.1f um on average to the logic on their nets" \
  [tcl::mathfunc::max {*}$reaches] [expr {[tcl::mathop::+ {*}$reaches] / [llength $reaches]}]]
puts $line
puts $out $line
close $out

# Report the worst paths through each one in every scene
set out [open $reports/eco1_timing.txt w]
puts $out [format "%-24s %-10s %9s %9s" cell scene setup hold]
foreach scene {SS FF scan_SS scan_FF} {
  set worst($scene,max) ""
  set worst($scene,min) ""
}
foreach name [lsort -dictionary $used] {
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  foreach scene {SS FF scan_SS scan_FF} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $output -path_delay $delay -scene $scene -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks "-"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks [format %.1f $slack]
      if {$worst($scene,$delay) eq "" || $slack < $worst($scene,$delay)} {
        set worst($scene,$delay) $slack
      }
    }
    puts $out [format "%-24s %-10s %9s %9s" $name $scene {*}$slacks]
  }
}
foreach scene {SS FF scan_SS scan_FF} {
  set line [format "eco1_report: %s worst setup %s, worst hold %s ps through the joined spares" $scene \
    [expr {$worst($scene,max) eq "" ? "none" : [format %.1f $worst($scene,max)]}] \
    [expr {$worst($scene,min) eq "" ? "none" : [format %.1f $worst($scene,min)]}]]
  puts $line
  puts $out $line
}
close $out
