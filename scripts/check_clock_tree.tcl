# Core clock tree check

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set failures 0

proc record {verdict item detail} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts "check_clock_tree: $verdict $::design $item: $detail"
}

proc finish {} {
  puts "check_clock_tree: [expr {$::failures ? "FAIL" : "PASS"}] $::design ($::failures failed)"
  exit [expr {$::failures ? 1 : 0}]
}

# Limits, as shares of the core period.
# Switch allocation leaves about 80 ps at SS (1,000 ps of logic in 1,080), so skew may take 5% of
# the period (59 ps). A partition's tree is held to 30% of the period (353 ps), which bounds the
# derate on a wholly uncommon tree to 3%. The top's insertion, from the PLL through a partition's
# own tree, is given as CLOCK_INSERTION_SHARE: the specification derives it from the route to the
# farthest partition pin.
set clock_name clk_core
set skew_share 0.05
set insertion_share [expr {[info exists ::env(CLOCK_INSERTION_SHARE)] ? $::env(CLOCK_INSERTION_SHARE) : 0.30}]

# Refuse to judge without the routed layout and its parasitics
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
foreach input [list $check_db $check_spef $::env(SDC_FILE)] {
  if {![file readable $input]} {
    record FAIL input "$input is missing, so the routed tree cannot be measured"
  }
}
if {$failures} {
  finish
}
puts "check_clock_tree: $check_db with $check_spef"

# Load the routed level at the slow corner
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $check_db
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $check_spef

# Measure the tree itself: OCV is left to the insertion limit above, and would count twice.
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
set insertion_limit [expr {$insertion_share * $period}]

# Insertion delay and skew over every register, inside blocks too
sta::redirect_string_begin
report_clock_latency -clock $clock_name -include_internal_latency -digits 2
set latency_report [sta::redirect_string_end]
# Every register here is clocked on the rising edge, so the fall section is left out.
set latest {}
set earliest {}
set section ""
foreach line [split $latency_report "\n"] {
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
    set section $from
  }
  if {$section eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
    lappend earliest $low
    lappend latest $high
  }
}
if {[llength $latest] == 0} {
  record FAIL insertion "report_clock_latency gave no latency for $clock_name"
  finish
}
set insertion [tcl::mathfunc::max {*}$latest]
set first [tcl::mathfunc::min {*}$earliest]
set spread [expr {$insertion - $first}]
record [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] insertion \
  [format "%.1f ps to the latest register, %.1f ps to the earliest, at most %.1f ps (%.0f%% of %.0f ps)" \
    $insertion $first $insertion_limit [expr {100 * $insertion_share}] $period]

# The spread over all registers bounds the skew of every register pair. The pair skew below also
# takes clock gates, whose clock is early by design and timed as a gating check, so it is shown
# and not judged.
record [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}] skew \
  [format "%.1f ps between the earliest and the latest register, at most %.1f ps (%.0f%% of %.0f ps)" \
    $spread $skew_limit [expr {100 * $skew_share}] $period]

# Pair skew as the timing report gives it, without its uncertainty
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -clock $clock_name -include_internal_latency -digits 2
  set skew_report [sta::redirect_string_end]
  set tree 0.0
  set ends {}
  foreach line [split $skew_report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(source|target) latency\s+(\S+)} $line -> value side pin]} {
      set tree [expr {$tree + $value}]
      lappend ends $pin
    } elseif {[regexp {^\s*(-?[\d.]+)\s+CRPR} $line -> value]} {
      set tree [expr {$tree + $value}]
    }
  }
  if {[llength $ends] != 2} {
    record FAIL "$check pair skew" "report_clock_skew gave no skew for $clock_name"
    continue
  }
  record NOTE "$check pair skew" [format "%.1f ps from %s to %s" $tree {*}$ends]
}

finish
