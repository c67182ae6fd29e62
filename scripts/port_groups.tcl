# Partition port groups on the routed top
#
# Reads the routed top at one corner with its extraction and the flow's constraints, and writes
# for each port group of link_port the least setup and hold slack over the six partitions of
# the paths through the group's pins. The integration notes' budget table takes its slack
# columns from this report (setup at SS, hold at SS and FF).
# It is a report, not a check: it fails only when it cannot measure, a group with no pin or no
# timed path among them.

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set corner [lindex $corners 0]

proc fail {detail} {
  puts "port_groups: FAIL $::corner: $detail"
  exit 1
}

# Group name and the partition pin patterns, as the integration notes name them
set groups {
  {link inputs} {link_in_*}
  {link outputs} {link_out_*}
  {crossbar inputs} {xbar_in_*}
  {crossbar outputs} {xbar_out_*}
  {allocator grants} {sa_grant_*}
  {allocator requests} {sa_desc_* sa_flit_*}
  {congestion inputs} {cr_congestion*}
  {credit outputs} {cr_count* cr_link_up cr_tx_release*}
  {configuration} {cfg_*}
  {status} {stat_*}
  {reset} {rst_n}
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

proc least {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    return ""
  }
  return [list $slack [get_full_name [get_property $path_end endpoint]]]
}

dict for {group patterns} $groups {
  set pins {}
  foreach partition $partition_order {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $partition/$pattern]
    }
  }
  if {[llength $pins] == 0} {
    fail "$group: no pin matches [join $patterns {, }] on the partitions"
  }
  set figures {}
  foreach delay {max min} name {setup hold} {
    set worst [least $pins $delay]
    if {$worst eq ""} {
      fail "$group: no timed $delay path through its [llength $pins] pins"
    }
    lappend figures [format "%s %.1f ps (%s)" $name {*}$worst]
  }
  puts "port_groups: $corner: $group, [llength $pins] pins: [join $figures {, }]"
}
