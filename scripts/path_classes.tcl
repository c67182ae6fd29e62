# Worst slack by path class

# Each class is a list of path sets, each set three lists of patterns: from, through and to.
# A pattern names pins or ports of the flat design; @near_pll names every pin of the top's
# cells placed near the PLL, which the make target lists from the routed top.
set classes {
  {allocator loop} {
    {{u_switch_alloc.*/CLK} {} {u_switch_alloc.*/D}}
  }
  {crossbar and broadcast near the PLL} {
    {{u_xbar.*/CLK u_credit_bcast.*/CLK} {@near_pll} {}}
    {{} {@near_pll} {u_xbar.*/D u_credit_bcast.*/D}}
  }
  {link and host ports} {
    {{link_* host_*} {} {}}
    {{} {} {link_* host_*}}
  }
  {SRAM reads and writes} {
    {{u_port_*/*.u_macro/rclk} {} {}}
    {{} {} {u_port_*/*.u_macro/*_in}}
  }
  {clock-gate enables} {
    {{} {} {*.u_icg/ENA u_port_*/*.u_icg/ENA}}
  }
  {reset fan-out} {
    {{u_clock_reset.u_*_reset.sync_out*/CLK u_clock_reset.u_*_in_*.sync_out*/CLK u_clock_reset.*rst_n*/CLK} {} {}}
  }
  {partition ports} {
    {{} {u_port_*/*} {}}
  }
}
if {[info exists ::env(PATH_CLASSES_EXTRA)] && $::env(PATH_CLASSES_EXTRA) ne ""} {
  lappend classes {*}$::env(PATH_CLASSES_EXTRA)
}

set corner $::env(LIB_CORNER)
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set reports $::env(REPORTS_DIR)
set partitions {u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn}
puts "path_classes: $check at $corner, functional mode"

proc fail {detail} {
  puts "path_classes: FAIL $::corner: $detail"
  exit 1
}

foreach input [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $::env(FLAT_SDC) $::env(NEAR_PLL_CELLS)] {
  if {![file readable $input]} {
    fail "$input is missing"
  }
}

# Read the cells, the SRAMs and this corner's PLL view
set pll_suffix [dict get {SS ss FF ff} $corner]
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $::env(PLL_VIEWS)/core_pll_$pll_suffix.lib]
set corners [list $corner]
set dont_use_cells {}
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

# Link the top with the partitions' routed netlists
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
  fail "no timing view for [join $unlinked {, }]"
}

# Collect the pins of the cells near the PLL
set near_names [dict create]
set stream [open $::env(NEAR_PLL_CELLS)]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    dict set near_names $name 1
  }
}
close $stream
set near_pll {}
set near_found 0
foreach cell [get_cells *] {
  if {[dict exists $near_names [string map {\\ {}} [get_full_name $cell]]]} {
    lappend near_pll {*}[get_pins -of_objects $cell]
    incr near_found
  }
}
puts "path_classes: $near_found of the [dict size $near_names] cells near the PLL found in the netlist, [llength $near_pll] pins"

# Resolve each pattern, refusing one that matches nothing
proc resolve {pattern side} {
  if {$pattern eq "@near_pll"} {
    return $::near_pll
  }
  set direction [dict get {from input through {} to output} $side]
  set filter [expr {$direction eq "" ? {} : [list -filter "direction == $direction"]}]
  return [concat [get_pins -quiet $pattern] [get_ports -quiet {*}$filter $pattern]]
}

set queries {}
dict for {class sets} $classes {
  set class_queries {}
  foreach path_set $sets {
    set options {}
    foreach side {from through to} patterns $path_set {
      if {[llength $patterns] == 0} {
        continue
      }
      set objects {}
      foreach pattern $patterns {
        set matched [resolve $pattern $side]
        if {[llength $matched] == 0} {
          fail "$class: no pin or port matches the $side pattern $pattern"
        }
        lappend objects {*}$matched
      }
      lappend options -$side $objects
    }
    if {[llength $options] == 0} {
      fail "$class: a path set names no pattern"
    }
    lappend class_queries $options
  }
  dict set queries $class $class_queries
  puts "path_classes: $class, [llength $sets] path sets matched"
}

# Read the constraints against the built trees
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

# Time each class and keep its worst path
set table [open $reports/path_classes_$corner.txt w]
dict for {class class_queries} $queries {
  set worst ""
  foreach options $class_queries {
    foreach path_end [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
    }
  }
  if {$worst eq ""} {
    fail "$class: no timed $check path"
  }
  set slack [format %.1f [get_property $worst slack]]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts "path_classes: $corner $class: $check $slack ps, $start -> $end"
  puts $table [join [list $class $slack $start $end] "\t"]
}
close $table
