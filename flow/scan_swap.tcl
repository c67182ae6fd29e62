# Scan flop swap

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter_master [$db findMaster $scan_inverter]

# Swap each flop for the scan flop of the same size and threshold
# The kit's scan flops give QN alone. A flop with Q keeps its polarity through an inverter after QN.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> function threshold]} {
    continue
  }
  if {![dict exists $scan_flops $function]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flops $function]_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_unread]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "QN"} {
    [$flop findITerm QN] connect $output
  } else {
    set state [odb::dbNet_create $block ${name}_state]
    [$flop findITerm QN] connect $state
    set inverter [odb::dbInst_create $block $inverter_master ${name}_output]
    [$inverter findITerm A] connect $state
    [$inverter findITerm Y] connect $output
    incr inverted
  }

  # Until stitching, each flop shifts into itself.
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $inverted of them with an output inverter"

# Connect the supplies of the new cells
global_connect

write_db $results/2_2_scan_swap.odb
write_def $results/2_2_scan_swap.def
