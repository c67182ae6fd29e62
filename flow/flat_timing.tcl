# Flat timing of both levels

# One mode and one corner a session, as sign-off times them
set mode $::env(FLAT_MODE)
set corners [list $::env(LIB_CORNER)]
set reports $::env(REPORTS_DIR)
set partitions {u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn}
puts "flat_timing: $mode at $corners"

# Read the cells, the SRAMs and this corner's PLL view, but no view of the partition
set pll_suffix [dict get {SS ss TT tt FF ff} [lindex $corners 0]]
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $::env(PLL_VIEWS)/core_pll_$pll_suffix.lib]
set dont_use_cells {}
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

# Link the top with the partitions' own routed netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design torus_router

# Refuse a cell without a timing view, other than the fill, decap and tap cells, which have none
set unlinked {}
foreach reference [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]] {
  if {[llength [get_lib_cells -quiet */$reference]] == 0 && $reference ne "link_port" && ![regexp {^(FILLER|DECAP|TAPCELL)} $reference]} {
    lappend unlinked $reference
  }
}
if {[llength $unlinked] > 0} {
  puts "flat_timing: ERROR no timing view for [join $unlinked {, }]"
  exit 2
}

# Read the constraints of the mode against the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs as inside the partition, since their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Read the extracted wires of each level
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# Report the whole design
set name ${mode}_[lindex $corners 0]
set report $reports/flat_$name.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Report the PLL's configuration, lock and reference paths
foreach {label options} [list \
    "PLL configuration" [list -to [get_pins u_pll/setting*]] \
    "PLL lock" [list -from [get_pins u_pll/lock]]] {
  puts "flat_timing: $label paths"
  report_checks -path_delay min_max {*}$options -format full_clock_expanded -digits 1 >> $report
}

# Report the management clock's own paths, in the mode that has it
if {[llength [get_clocks -quiet clk_mgmt]] > 0} {
  report_checks -path_delay min_max -from [get_clocks clk_mgmt] -to [get_clocks clk_mgmt] -group_path_count 3 -digits 1 >> $report
}

# Sum up: worst and total slack, the worst path of each kind, and the PLL's own paths
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return [list "" ""]
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  return [list [format %.1f [get_property $worst slack]] "$start -> $end"]
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
lassign [worst_path -path_delay max] setup_slack setup_path
lassign [worst_path -path_delay min] hold_slack hold_path
lassign [worst_path -path_delay max -to [get_pins u_pll/setting*]] pll_setup -
lassign [worst_path -path_delay min -to [get_pins u_pll/setting*]] pll_hold -
lassign [worst_path -path_delay max -from [get_pins u_pll/lock]] lock_setup -
# Compare the port budgets' reference, the mean over every register of the flat design, with
# the mean over the top's own registers, which the top's sign-off and its forwarded clocks use
set core_clock [lindex [get_clocks -quiet {clk_core clk_scan}] 0]
set top_arrivals {}
set all_arrivals {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9} {
    continue
  }
  lappend all_arrivals $arrival
  if {![string match u_port_* [get_full_name $pin]]} {
    lappend top_arrivals $arrival
  }
}
if {[llength $top_arrivals] == 0 || [llength $all_arrivals] == 0} {
  puts "flat_timing: ERROR no register arrivals of [get_name $core_clock]"
  exit 2
}
set mean_all [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set mean_top [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]

set summary [open $reports/flat_$name.summary w]
foreach line [list \
    [format "flat_timing: %s %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $verdict $mode [lindex $corners 0] $setup_wns $setup_tns $hold_wns $hold_tns] \
    "flat_timing:   worst setup $setup_slack $setup_path" \
    "flat_timing:   worst hold $hold_slack $hold_path" \
    "flat_timing:   PLL configuration setup $pll_setup hold $pll_hold, lock setup $lock_setup" \
    [format "flat_timing:   late clock arrival at %d registers %.1f ps on average, at the top's own %d %.1f ps" \
      [llength $all_arrivals] $mean_all [llength $top_arrivals] $mean_top]] {
  puts $line
  puts $summary $line
}
close $summary
exit $failed
