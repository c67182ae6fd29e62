# Top region membership

# Give each cell that lies outside its group's region to the region where it lies, or to none
# A cell in a region's box, in the core margin above it, or over the partitions below it, belongs
# to that region. Port buffers start at their pins in the margin, and pushed out of the hub
# they drove the host pins over 110 um of wire. Repair puts
# new buffers along their nets, in the driver's group or in none. The legalizer keeps cells of
# no group out of a region and pulls a group's cells into it, and either can carry a buffer
# over 100 um.
proc settle_regions {} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_row_halo * [$block getDbUnitsPerMicron])}]
  set margin [expr {round($::core_margin * [$block getDbUnitsPerMicron])}]
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set boxes [dict create]
  foreach group [$block getGroups] {
    dict set boxes $group [lindex [[$group getRegion] getBoundaries] 0]
  }
  set moves [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set home "NULL"
    dict for {group box} $boxes {
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y >= [$box yMax] + $margin} {
        continue
      }
      set inside [expr {$y > [$box yMin]}]
      foreach area $covered {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
        }
      }
      if {$inside} {
        set home $group
      }
    }
    set group [$inst getGroup]
    if {$group eq $home} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$home ne "NULL"} {
      $home addInst $inst
    }
    dict incr moves [expr {$home eq "NULL" ? "no region" : "the [$home getName] region"}]
  }
  dict for {target count} $moves {
    puts "regions: $count cells go to $target"
  }
}

# Drop the regions once the cells are placed
# They keep the hub and the arm together in placement. Later, a repair buffer that lands outside
# its driver's region is pushed out of every other one by the legalizer, up to 160 um from its
# net, so the tree and the repairs work without them.
proc release_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr count
  }
  puts "regions: $count regions released"
}
