# Clock tree check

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
set core_clock clk_core
set skew_share 0.05
set insertion_share [expr {[info exists ::env(CLOCK_INSERTION_SHARE)] ? $::env(CLOCK_INSERTION_SHARE) : 0.30}]

# Nothing on the management clock is short of setup at 10 ns but a register access into the core.
# Its data leave with the request, and the core takes them two core edges after the request's
# synchronizer, one period more than the crossing's bound, which holds the capture's setup. That
# period, less the core skew limit and the setup uncertainty, is the management tree's skew limit.
# The register port counts its budgets from the tree's registers, while a master sees the edge at
# ref_clk, so that pin is held to the same limit as a sink, which bounds the insertion.
set management_clock clk_mgmt
set setup_uncertainty 40.0

# Shift runs at 10 ns, so scan is bounded by hold alone: hops between leaves, and the paths between
# the domains, which functional mode does not hold. It keeps the core skew limit over every
# register of both levels, and the management registers' mean stays within half of it of the core
# registers'. The PLL is left out: the test clock mux keeps its output from the registers.
set scan_clock clk_scan
set balance_share 0.025

# trees that this level must have
set trees [expr {[info exists ::env(CLOCK_TREES)] ? $::env(CLOCK_TREES) : [list $core_clock $scan_clock]}]

# Refuse to judge without the routed layout, its parasitics and both modes' constraints
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set scan_sdc [expr {[info exists ::env(SCAN_SDC_FILE)] ? $::env(SCAN_SDC_FILE) : ""}]
set inputs [list $check_db $check_spef $::env(SDC_FILE)]
if {$scan_clock in $trees} {
  lappend inputs $scan_sdc
}
foreach input $inputs {
  if {![file readable $input]} {
    record FAIL input "[expr {$input eq "" ? "no scan constraints are named" : "$input is missing"}], so the routed trees cannot be measured"
  }
}
if {$failures} {
  finish
}
puts "check_clock_tree: $check_db with $check_spef"

# Load the routed level at the slow corner, in functional mode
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

# Apply a test's change to the loaded layout, which it may limit to one mode
set check_mode func
if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}

# Earliest and latest register of a clock, inside blocks too, or nothing without a latency
proc clock_window {clock_name} {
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
    return {}
  }
  list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]
}

# Register clock pins that one clock alone reaches, of the cells or of the macros
proc own_registers {clock_name {macros 0}} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq [list $clock_name]
      && [get_property [get_property $pin instance] is_macro] == $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

# Judge the core tree
set clock [get_clocks -quiet $core_clock]
if {[llength $clock] == 0} {
  record FAIL "$core_clock clock" "the constraints define no clock $core_clock, so no tree has a limit"
  finish
}
set period [get_property $clock period]
set skew_limit [expr {$skew_share * $period}]
set insertion_limit [expr {$insertion_share * $period}]
set window [clock_window $core_clock]
if {[llength $window] == 0} {
  record FAIL "$core_clock insertion" "report_clock_latency gave no latency for $core_clock"
} else {
  lassign $window first insertion
  set spread [expr {$insertion - $first}]
  record [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] "$core_clock insertion" \
    [format "%.1f ps to the latest register, %.1f ps to the earliest, at most %.1f ps (%.0f%% of %.0f ps)" \
      $insertion $first $insertion_limit [expr {100 * $insertion_share}] $period]

  # The spread over all registers bounds the skew of every register pair. The pair skew below also
  # takes clock gates, whose clock is early by design and timed as a gating check, so it is shown
  # and not judged.
  record [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}] "$core_clock skew" \
    [format "%.1f ps between the earliest and the latest register, at most %.1f ps (%.0f%% of %.0f ps)" \
      $spread $skew_limit [expr {100 * $skew_share}] $period]
}

# Pair skew as the timing report gives it, without its uncertainty
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -clock $core_clock -include_internal_latency -digits 2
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
    record FAIL "$core_clock $check pair skew" "report_clock_skew gave no skew for $core_clock"
    continue
  }
  record NOTE "$core_clock $check pair skew" [format "%.1f ps from %s to %s" $tree {*}$ends]
}

# Judge the management tree, from the ref_clk pin to its registers and the PLL's reference pin
set management_registers {}
if {$management_clock in $trees} {
  set management_limit [expr {(1 - $skew_share) * $period - $setup_uncertainty}]
  set limit_text [format "at most %.1f ps (%.0f%% of the %.0f ps core period less %.0f ps of uncertainty)" \
    $management_limit [expr {100 * (1 - $skew_share)}] $period $setup_uncertainty]
  set window {}
  if {[llength [get_clocks -quiet $management_clock]] > 0} {
    set window [clock_window $management_clock]
    set management_registers [lmap pin [own_registers $management_clock] {get_full_name $pin}]
    set macro_pins [own_registers $management_clock 1]
  }
  if {[llength $window] == 0} {
    record FAIL "$management_clock insertion" "the constraints define no clock $management_clock, or it reaches no register"
  } else {
    lassign $window first insertion
    set spread [expr {$insertion - $first}]
    record [expr {$insertion <= $management_limit ? "PASS" : "FAIL"}] "$management_clock insertion" \
      [format "%.1f ps from the ref_clk pin to the latest sink, %.1f ps to the earliest, %s" $insertion $first $limit_text]
    record [expr {$spread <= $management_limit ? "PASS" : "FAIL"}] "$management_clock skew" \
      [format "%.1f ps between the earliest and the latest of %d registers and %d macro pin%s, %s" \
        $spread [llength $management_registers] [llength $macro_pins] [expr {[llength $macro_pins] == 1 ? "" : "s"}] $limit_text]
  }
}

if {$scan_clock ni $trees} {
  finish
}

# Read the scan constraints in place of the functional ones
if {[catch {read_sdc -mode scan $scan_sdc} message]} {
  record FAIL "$scan_clock clock" "the scan constraints $scan_sdc could not be read: $message"
  finish
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set check_mode scan
if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}
if {[llength [get_clocks -quiet $scan_clock]] == 0} {
  record FAIL "$scan_clock clock" "the scan constraints define no clock $scan_clock"
  finish
}

# Sum the late arrivals of the management registers and of the level's own core registers
set management [dict create]
foreach name $management_registers {
  dict set management $name 1
}
set management_total 0.0
set management_count 0
set core_total 0.0
set core_count 0
set missing 0
foreach pin [own_registers $scan_clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr missing
  } elseif {[dict exists $management [get_full_name $pin]]} {
    set management_total [expr {$management_total + $arrival}]
    incr management_count
  } else {
    set core_total [expr {$core_total + $arrival}]
    incr core_count
  }
}

# Leave the PLL's reference pin out of the scan tree
if {[info exists pll]} {
  set reference_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $pll" *] -filter "is_clock"]
  if {[llength $reference_pins] > 0} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $scan_clock] $reference_pins
  }
}

# Judge the scan tree over both levels
set scan_skew_limit [expr {$skew_share * $period}]
set window [clock_window $scan_clock]
if {[llength $window] == 0 || $missing > 0} {
  record FAIL "$scan_clock skew" "report_clock_latency gave no latency for $scan_clock, or $missing registers have no arrival"
} else {
  lassign $window first insertion
  set spread [expr {$insertion - $first}]
  record NOTE "$scan_clock insertion" [format "%.1f ps from the pin to the latest register, %.1f ps to the earliest" $insertion $first]
  record [expr {$spread <= $scan_skew_limit ? "PASS" : "FAIL"}] "$scan_clock skew" \
    [format "%.1f ps between the earliest and the latest register of both levels, at most %.1f ps (%.0f%% of the %.0f ps core period)" \
      $spread $scan_skew_limit [expr {100 * $skew_share}] $period]
}

# Compare the management registers with the core registers that scan clocks with them
if {$management_clock in $trees} {
  set balance_limit [expr {$balance_share * $period}]
  if {$management_count == 0 || $management_count != [llength $management_registers] || $core_count == 0} {
    record FAIL "$scan_clock balance" [format "%d of the %d management registers and %d core registers are on %s" \
      $management_count [llength $management_registers] $core_count $scan_clock]
  } else {
    set management_mean [expr {$management_total / $management_count}]
    set core_mean [expr {$core_total / $core_count}]
    set offset [expr {$management_mean - $core_mean}]
    record [expr {abs($offset) <= $balance_limit ? "PASS" : "FAIL"}] "$scan_clock balance" \
      [format "the %d management registers' mean is %.1f ps %s the %d core registers' (%.1f against %.1f ps), at most %.1f ps (%.1f%% of %.0f ps)" \
        $management_count [expr {abs($offset)}] [expr {$offset < 0 ? "before" : "after"}] $core_count \
        $management_mean $core_mean $balance_limit [expr {100 * $balance_share}] $period]
  }
}

finish
