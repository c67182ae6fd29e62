# Spare cells

# Place groups of spare cells on a square grid over each box, for later metal-only changes
# Each group sits in one row, as near its grid point as the fixed cells, blocks and blockages
# allow within half a pitch. A group with no room there is left out and counted. Every input
# of a group is tied low by the group's own tie cell and every output stays open. The cells are
# fixed and held, so that no repair or legalization sizes, moves or removes them.
# A grid may take a pitch of its own, and leave out its points that lie in other boxes.
set spare_groups_placed 0
proc place_spare_groups {boxes {grid_pitch ""} {skipped {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  if {$grid_pitch eq ""} {
    set grid_pitch $::spare_pitch
  }
  set pitch [expr {round($grid_pitch * $dbu)}]
  set skipped [lmap box $skipped {lmap value $box {expr {round($value * $dbu)}}}]
  set halo [expr {round($::macro_row_halo * $dbu)}]

  # masters of one group, tie cell last
  set masters {}
  set width 0
  foreach name [concat $::spare_cells [list $::spare_tie]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name in the libraries"
    }
    lappend masters $master
    incr width [$master getWidth]
  }

  # room that a group may not take
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set groups 0
  set dropped {}
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set columns [expr {max(1, ($x1 - $x0 + $pitch - 1) / $pitch)}]
    set rows [expr {max(1, ($y1 - $y0 + $pitch - 1) / $pitch)}]
    set left [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $pitch) / 2}]
    set bottom [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $pitch) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$left + $column * $pitch}]
        set y [expr {$bottom + $row * $pitch}]
        set inside 0
        foreach area $skipped {
          lassign $area sx0 sy0 sx1 sy1
          if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
            set inside 1
          }
        }
        if {$inside} {
          continue
        }
        set reach [expr {$pitch / 2}]
        set near {}
        foreach area $taken {
          lassign $area ax0 ay0 ax1 ay1
          if {$ax1 > $x - $reach - $width && $ax0 < $x + $reach + $width && $ay1 > $y - $reach - $pitch && $ay0 < $y + $reach + $pitch} {
            lappend near $area
          }
        }
        set spot [find_spare_room $block $x $y $width $near $reach]
        if {$spot eq ""} {
          lappend dropped [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          continue
        }
        lassign $spot row_object start
        set group_box [list $start [[$row_object getBBox] yMin] [expr {$start + $width}] [[$row_object getBBox] yMax]]
        lappend taken $group_box
        place_spare_group $block [expr {$::spare_groups_placed + $groups}] $masters $row_object $start
        incr groups
      }
    }
  }
  puts [format "spares: %d groups of %d cells on a %s um grid, %d grid points without room %s" \
    $groups [llength $masters] $grid_pitch [llength $dropped] [lrange $dropped 0 9]]
  incr ::spare_groups_placed $groups
  return $groups
}

# Find a free span of a row near a point: the row whose middle is nearest first, then
# alternately left and right of the point, then the rows above and below
proc find_spare_room {block x y width taken reach} {
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach && [$box xMin] <= $x + $reach && [$box xMax] >= $x - $reach} {
      lappend candidates [list $distance $row]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set steps [expr {$reach / $site}]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {-1 1} {
        set start [expr {$origin + (($x - $width / 2 - $origin) / $site + $sign * $step) * $site}]
        if {$start < [$box xMin] || $start + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach area $taken {
          lassign $area ax0 ay0 ax1 ay1
          if {$start < $ax1 && $start + $width > $ax0 && [$box yMin] < $ay1 && [$box yMax] > $ay0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $row $start]
        }
      }
    }
  }
  return ""
}

# Create one group side by side from a row's site, and tie every input to its tie cell
proc place_spare_group {block index masters row start} {
  set y [[$row getBBox] yMin]
  set tie_master [lindex $masters end]
  set tie_inst [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$tie_inst findITerm [$mterm getName]] connect $tie_net
    }
  }
  set x $start
  set cells {}
  foreach master [lrange $masters 0 end-1] {
    lappend cells [odb::dbInst_create $block $master spare_${index}_[llength $cells]_[lindex [split [$master getName] _] 0]]
  }
  lappend cells $tie_inst
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    if {$inst eq $tie_inst} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
