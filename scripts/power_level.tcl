# Power and static drop of a routed level

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set level_name $::env(POWER_NAME)
set out_dir $::env(POWER_OUT)

proc record {args} {
  puts $::results [join $args " "]
  puts "power_level: $::level_name [join $args " "]"
}

proc refuse {message} {
  puts "power_level: FAIL $::level_name $message"
  exit 1
}

# Refuse to measure without the layout, its parasitics and the activity
set level_db $::env(RESULTS_DIR)/6_final.odb
set level_spef $::env(RESULTS_DIR)/6_final.spef
foreach input [list $level_db $level_spef $::env(SDC_FILE) $::env(ACTIVITY_DUMP) $::env(ACTIVITY_WINDOW)] {
  if {![file readable $input]} {
    refuse "$input is missing"
  }
}
set stream [open $::env(ACTIVITY_WINDOW)]
set window [dict create {*}[read $stream]]
close $stream
if {![dict exists $window begin_ns] || ![dict exists $window end_ns]} {
  refuse "cannot read the window in $::env(ACTIVITY_WINDOW)"
}
file mkdir $out_dir
set results [open $out_dir/$level_name.txt w]

# Load the routed level at the typical corner, which sign-off's power takes by default
set corners TT
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $level_db
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $level_spef
set scene [sta::cmd_scene]

# Read the nets of this instance's scope over the window
# The dump ends with every net unknown where the window closes, so its last step is left out.
# Each pin takes the activity of its net. Register and macro clock pins keep the rate of their
# clock in the constraints, whatever the dump says.
set begin_ps [expr {round([dict get $window begin_ns] * 1000)}]
set end_ps [expr {round([dict get $window end_ns] * 1000) - 1}]
read_vcd -scope $::env(ACTIVITY_SCOPE) -nets -begin_time $begin_ps -end_time $end_ps $::env(ACTIVITY_DUMP)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set counts [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S[^0-9]*?)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts unannotated]} {
  refuse "cannot read the activity annotation:\n$annotation"
}
set unannotated [dict get $counts unannotated]
set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $unannotated}]
if {$annotated + $unannotated == 0} {
  refuse "no pin to annotate"
}
record activity pins annotated $annotated unannotated $unannotated pct \
  [format %.2f [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

# Estimates that stand in for a macro's own figures, by master or instance, in mW
set master_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]
set instance_mw [expr {[info exists ::env(INSTANCE_MW)] ? $::env(INSTANCE_MW) : {}}]

# Sum the power by kind of instance, and the cells' leakage by threshold
# As in sign-off's power, an estimate is added to the macro's own figures from its Liberty view,
# which for a partition or the PLL are only the switching of the nets that it drives.
set sums [dict create]
foreach kind {cells macros estimates RVT LVT SLVT} {
  dict set sums $kind [list 0.0 0.0 0.0 0.0]
}
set macro_powers {}
foreach inst [get_cells *] {
  set instance_name [get_name $inst]
  set master [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {[dict exists $instance_mw $instance_name] || [dict exists $master_mw $master]} {
    set estimate [expr {[dict exists $instance_mw $instance_name] ? [dict get $instance_mw $instance_name] : [dict get $master_mw $master]}]
    lappend macro_powers $instance_name $master $estimate [expr {[lindex $power 3] * 1e3}]
    set kinds [list macros $power estimates [list 0.0 0.0 0.0 [expr {$estimate * 1e-3}]]]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    set kinds [list cells $power [dict get {R RVT L LVT SL SLVT} $flavor] $power]
  } else {
    refuse "instance $instance_name of $master has neither a kit cell nor an estimate"
  }
  foreach {kind values} $kinds {
    dict set sums $kind [lmap sum [dict get $sums $kind] value $values {expr {$sum + $value}}]
  }
}
foreach kind {cells macros estimates RVT LVT SLVT} {
  lassign [dict get $sums $kind] internal switching leakage total
  record power $kind internal_mw [format %.4f [expr {$internal * 1e3}]] switching_mw [format %.4f [expr {$switching * 1e3}]] \
    leakage_mw [format %.5f [expr {$leakage * 1e3}]] total_mw [format %.4f [expr {$total * 1e3}]]
}
set level_total 0.0
foreach kind {cells macros estimates} {
  set level_total [expr {$level_total + [lindex [dict get $sums $kind] 3]}]
}
record power level total_mw [format %.4f [expr {$level_total * 1e3}]]
foreach {instance_name master estimate computed} $macro_powers {
  record macro $instance_name master $master estimate_mw $estimate liberty_mw [format %.4f $computed]
}
report_power > $out_dir/$level_name.power.rpt

# Give the static analysis each macro's power with its estimate
foreach {instance_name master estimate computed} $macro_powers {
  set_pdnsim_inst_power -inst $instance_name -power [expr {($computed + $estimate) * 1e-3}]
}

# M8 and M9 have no resistance in the platform's values: take the kit's sheet resistance of
# 0.401 ohm a square over their 0.04 um width, as for M7.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.0e-2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Feed each supply net at its block pins: the partition's M6 pins, or the top's bumps on M9
set supply $::env(SUPPLY_V)
foreach net_name $::env(POWER_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    refuse "no net $net_name"
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [format "%s %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  if {[llength $pins] == 0} {
    refuse "net $net_name has no pins to feed it"
  }
  set layers [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  record feed $net_name pins [llength $pins] layers [join $layers ,]
  if {$layers ne [list $::env(FEED_LAYER)]} {
    refuse "net $net_name has pins on [join $layers {, }], not on $::env(FEED_LAYER) alone"
  }

  # The top's bumps must be those that its floorplan reported.
  if {[info exists ::env(BUMPS_FILE)] && $net_name in {VDD VSS}} {
    set stream [open $::env(BUMPS_FILE)]
    set bumps {}
    foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
      if {[lindex $line 0] eq $net_name} {
        lappend bumps [lrange $line 1 3]
      }
    }
    close $stream
    if {[lsort $bumps] ne [lsort $pins]} {
      refuse "the pins of $net_name are not the [llength $bumps] bumps of $::env(BUMPS_FILE)"
    }
  }

  set is_power [expr {[$net getSigType] eq "POWER"}]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$is_power ? $supply : 0.0}]
  set voltage_file $out_dir/$level_name.$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Take the worst instance pin from the written voltages
  set stream [open $voltage_file]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    refuse "cannot read $voltage_file: $header"
  }
  set worst -1.0
  set worst_pin ""
  set pin_count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields 5]
    set drop [expr {$is_power ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1] at [lindex $fields 3] [lindex $fields 4]"
    }
    incr pin_count
  }
  close $stream
  if {$pin_count == 0} {
    refuse "$voltage_file holds no pin"
  }
  record drop $net_name mv [format %.3f [expr {$worst * 1e3}]] pct [format %.4f [expr {100.0 * $worst / $supply}]] \
    pins $pin_count worst [string map {" " _} $worst_pin]
}
close $results
puts "power_level: done $level_name"
