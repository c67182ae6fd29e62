# Register port window against ref_clk at its pin
#
# The constraints count the register port's budgets from the mean arrival of the management
# clock at the top's registers. A master that runs on the same reference clock sees the edge at
# the block's ref_clk pin instead, some 70 to 140 ps earlier. This report times the routed top at
# one corner with the reg_* delays counted from the ideal edge at the ref_clk pin, with the
# constraints' derates and without their clock uncertainty, and writes, for that edge:
#   inputs:  the earliest time the new value may appear at a pin (hold) and the latest (setup);
#   outputs: the earliest time a pin changes and the latest time it is valid.
# As a report (make reg-port-window) it fails only when it cannot measure. As a check (make
# check-reg-port), REG_PORT_EARLIEST_LIMIT gives the latest time after the edge, in ps, that the
# earliest input change may need, and the check fails beyond it.

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set corner [lindex $corners 0]
set clock_name clk_mgmt
set port_pattern reg_*

proc fail {detail} {
  puts "reg_port_window: FAIL $::corner: $detail"
  exit 1
}

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
foreach input [list $check_db $check_spef $::env(SDC_FILE)] {
  if {![file readable $input]} {
    fail "$input is missing"
  }
}
if {![dict exists $corner_macro_libs $corner]} {
  fail "no views for the corner $corner"
}

source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $check_db
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $check_spef

# a test's change of the input
if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  fail "the constraints define no clock $clock_name"
}
set period [get_property $clock period]
set inputs [get_ports -quiet -filter "direction == input" $port_pattern]
set outputs [get_ports -quiet -filter "direction == output" $port_pattern]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "no $port_pattern inputs or outputs"
}

# The mean arrival of the management clock at the registers it alone clocks, midway between
# early and late, as the constraints count it
set latencies {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[lsort -unique [lmap clk [get_property $pin clocks] {get_name $clk}]] ne [list $clock_name]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && [string is double -strict $early]} {
    lappend latencies [expr {($late + $early) / 2.0}]
  }
}
if {[llength $latencies] == 0} {
  fail "no register clock pin of $clock_name has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]

# Count the port delays from the ideal edge at the pin, without uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay -clock $clock -max 0 $inputs
set_input_delay -clock $clock -min 0 $inputs
set_output_delay -clock $clock -max 0 $outputs
set_output_delay -clock $clock -min 0 $outputs

proc worst {from_or_to ports delay} {
  set ends [find_timing_paths {*}[list $from_or_to $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $delay path [string trimleft $from_or_to -] the register port"
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  if {$slack eq "" || $slack eq "INF"} {
    fail "the worst $delay path [string trimleft $from_or_to -] the register port has no slack"
  }
  set pin [expr {$from_or_to eq "-from" ? [get_property $path_end startpoint] : [get_property $path_end endpoint]}]
  return [list $slack [get_full_name $pin]]
}

# Inputs: with delay 0, setup slack is the latest and minus hold slack the earliest arrival
lassign [worst -from $inputs max] setup_slack setup_pin
lassign [worst -from $inputs min] hold_slack hold_pin
# Outputs: with delay 0, the period less setup slack is the latest change, hold slack the earliest
lassign [worst -to $outputs max] out_setup_slack out_setup_pin
lassign [worst -to $outputs min] out_hold_slack out_hold_pin

puts [format "reg_port_window: %s: %s reaches its registers %.1f ps after ref_clk at its pin, on the mean of %d" \
  $corner $clock_name $mean [llength $latencies]]
puts [format "reg_port_window: %s: inputs may change from %.1f ps (%s) to %.1f ps (%s) after the ref_clk edge at the pin" \
  $corner [expr {-$hold_slack}] $hold_pin $setup_slack $setup_pin]
puts [format "reg_port_window: %s: outputs change from %.1f ps (%s) and are valid by %.1f ps (%s) after the edge" \
  $corner $out_hold_slack $out_hold_pin [expr {$period - $out_setup_slack}] $out_setup_pin]

# The check: a value driven for an edge may appear at the pins from the limit on
if {[info exists ::env(REG_PORT_EARLIEST_LIMIT)]} {
  set limit $::env(REG_PORT_EARLIEST_LIMIT)
  if {![string is double -strict $limit]} {
    fail "REG_PORT_EARLIEST_LIMIT is not a number: $limit"
  }
  set earliest [expr {-$hold_slack}]
  if {$earliest > $limit} {
    puts [format "reg_port_window: FAIL %s: inputs must not change before %.1f ps after the edge (%s), later than %.1f ps" \
      $corner $earliest $hold_pin $limit]
    exit 1
  }
  puts [format "reg_port_window: PASS %s: inputs may change from %.1f ps after the edge, at most %.1f ps" $corner $earliest $limit]
}
