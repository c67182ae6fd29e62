# Hand-off models, abstract and netlist

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Time the level at this corner alone, from constraints without a driving cell
# A driving cell on the clock port would count into every arc of the model.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# Write the model
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# Mark the model as an estimate where it rests on views that are not characterized per corner
set estimate [dict get {
  link_port "Estimate: the register files fakeregfile_128x64 and fakeregfile_64x64 have a typical view only, timed here with 10% derate at every corner."
  torus_router "Estimate: core_pll is timed from its datasheet, which gives one figure for every corner, and each link_port model rests on the register files' typical-only view."
} $design]
set file [open $model]
set text [read $file]
close $file
set file [open $model w]
puts -nonewline $file [regsub {\n} $text "\n/* $estimate */\n"]
close $file
puts "handoff: wrote $model"

# The abstract and the netlist need no corner, so the slow session writes them.
if {$corner ne "SS"} {
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {} value
  return $value
}
set abstract $handoff/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
write_verilog $handoff/$design.v
puts "handoff: wrote $handoff/$design.v"

# Read the abstract back for its outline and supply pins
set file [open $abstract]
set text [read $file]
close $file

# Cut the obstructions to the die outline where it is not a rectangle
# The abstract blocks every layer over the bounding box, which would close the top's notch to
# the block that sits in it.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}[lmap value $point {microns $value}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
if {[llength $outline] > 8} {
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
  set count [regsub -all "RECT  $box ;" $text "POLYGON $outline ;" text]
  if {$count == 0} {
    puts "handoff: ERROR $design.lef has no obstruction over the box $box"
    file delete $abstract
    exit 1
  }
  puts "handoff: $design.lef obstructions on $count layers cut to the outline $outline"
}

# Check that every supply shape of the layout is a pin shape of the abstract
set missing 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]} {
      set pin ""
    }
    set shapes {}
    set layer ""
    foreach line [split $pin \n] {
      if {[regexp {LAYER (\S+) ;} $line -> layer]} {
        continue
      }
      if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        lappend shapes [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]
      }
    }
    set total 0
    set found 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        incr total
        set coordinates [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {microns $value}]
        if {[format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] {*}$coordinates] in $shapes} {
          incr found
        }
      }
    }
    puts "handoff: $design.lef $name has $found of $total supply shapes"
    if {$found < $total} {
      incr missing [expr {$total - $found}]
    }
  }
}
if {$missing > 0} {
  puts "handoff: ERROR $design.lef misses $missing of the layout's supply shapes"
  file delete $abstract
  exit 1
}

# Check that every pin next to the notch reaches its edge in the abstract
# The top's pins stand inside the notch while the router works, and the finish stage draws
# them out to the edge, where the block in the notch meets them.
if {[llength $outline] > 8} {
  set die [$block getDieArea]
  foreach {x y} $outline {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x $x
      set notch_y $y
    }
  }
  set reach [expr {round(0.5 * $dbu)}]
  set on_edge 0
  set short {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set north [expr {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y && [$box yMax] > $notch_y - $reach}]
        set west [expr {[$box yMin] >= $notch_y && [$box xMin] >= $notch_x && [$box xMin] < $notch_x + $reach}]
        if {!$north && !$west} {
          continue
        }
        set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        set edge [microns [expr {$north ? $notch_y : $notch_x}]]
        set outer [lindex $coordinates [expr {$north ? 3 : 0}]]
        if {$outer == $edge && [string first "RECT  [join $coordinates { }] ;" $text] >= 0} {
          incr on_edge
        } else {
          lappend short [$bterm getName]
        }
      }
    }
  }
  if {$on_edge == 0 || [llength $short] > 0} {
    puts "handoff: ERROR $design.lef has [llength $short] pins short of the notch's edges [lrange $short 0 4], $on_edge on them"
    file delete $abstract
    exit 1
  }
  puts "handoff: $design.lef has $on_edge pins on the notch's edges"
}

# List the spare groups and their cells, for metal-only changes
# A cell that a change has used has an input off its group's tie net and is marked so.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set file [open $handoff/${design}_spares.txt w]
puts $file "# spare groups of $design: group, box (um), cells; a free cell has every input on the group's tie net spare_N_low, a used one is marked :used"
set used 0
set free 0
set ties 0
set used_groups 0
foreach group [lsort -integer [dict keys $groups]] {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set names {}
  set tie [$block findNet spare_${group}_low]
  set group_used 0
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set name "[$inst getName]:[[$inst getMaster] getName]"
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] == 0} {
      lappend names $name
      incr ties
    } elseif {[lsort -unique $inputs] eq [list $tie]} {
      lappend names $name
      incr free
    } else {
      lappend names $name:used
      incr used
      incr group_used
    }
  }
  incr used_groups [expr {$group_used > 0}]
  puts $file "$group [microns $x0] [microns $y0] [microns $x1] [microns $y1] [join $names { }]"
}
puts $file "# $used cells used in $used_groups groups and $free free, besides $ties tie cells"
close $file
if {[dict size $groups] == 0} {
  puts "handoff: ERROR $design has no spare group"
  exit 1
}
puts "handoff: wrote $handoff/${design}_spares.txt with [dict size $groups] spare groups, $used cells used in $used_groups groups and $free free"

# Save the abstract
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $abstract"
