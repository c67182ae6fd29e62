# ECO 1 on the routed top

source $::env(FLOW_DIR)/torus_router/settings.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(ECO_START)
source $::env(ECO_SIGNALS)
set block [ord::get_db_block]

# Time the layout before the change, from its extraction
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Note every net's wire, to find the nets that the router moves besides the changed ones
foreach net [$block getNets] {
  set wire [$net getWire]
  set start_wire([$net getName]) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# Track the nets that change from here on, for the global router
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/eco1_changes.txt w]

# Collect the spare groups
# A cell is named spare_GROUP_INDEX_KIND, and every input of a group hangs on spare_GROUP_low.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> group kind]} {
    dict lappend spare_cells $group [list $kind $inst]
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
  }
}
puts "eco1: [llength $groups] spare groups"
if {[llength $groups] == 0} {
  error "eco1: no spare groups in $::env(ECO_START)"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Find the unused group nearest a point
proc nearest_group {point} {
  set best ""
  foreach group $::groups {
    if {[info exists ::group_used($group)]} {
      continue
    }
    set inst [lindex [dict get $::spare_cells $group] 0 1]
    set reach [distance $point [center $inst]]
    if {$best eq "" || $reach < $best_reach} {
      set best $group
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco1: no spare group left"
  }
  set ::group_used($best) 1
  set ::group_site($best) [center [lindex [dict get $::spare_cells $best] 0 1]]
  return $best
}

# Take a free cell of one kind from a group, from those that it keeps if reserved
proc take_spare {group kind {reserved 0}} {
  foreach entry [dict get $::spare_cells $group] {
    lassign $entry cell_kind inst
    if {$cell_kind eq $kind && ![info exists ::spare_taken([$inst getName])]} {
      set ::spare_taken([$inst getName]) $group
      if {$reserved && [info exists ::kept($group,$kind)] && $::kept($group,$kind) > 0} {
        incr ::kept($group,$kind) -1
      }
      $inst setDoNotTouch 0
      return $inst
    }
  }
  error "eco1: group $group has no $kind left"
}

# Move one pin onto a net, off its tie or its old net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::touched_nets $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::touched_nets $net
}

# Give a spare's output a net of its own
proc output_net {inst name {pin Y}} {
  set net [odb::dbNet_create $::block eco1_$name]
  join_pin $inst $pin $net
  return $net
}

# The driver's place of a net
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  error "eco1: net [$net getName] has no driver"
}

# Whether a net drives another copy of its function, which a new load there would delay too
proc feeds_copy {net copies} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] in $copies} {
          return 1
        }
      }
    }
  }
  return 0
}

# The drive of a net's driver, from its cell's name (BUFx3 gives 3)
proc drive_strength {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {x(\d+)} [[[$iterm getInst] getMaster] getName] -> strength]} {
      return $strength
    }
  }
  return 1
}

# Pick the net of a function that a new wire to a group's site slows least, in the polarity
# asked for, among the last copies of its buffer chain, or among all where none of those serves
# The nets that carry a clear also lie on the counters' old paths, so a long wire on a weak
# driver there costs the old path as much as the new gate does.
# Where only the other polarity exists, a spare inverter of the group makes it.
# A net of the other polarity costs a spare inverter, or another inverting spare with its inputs
# joined where the group has no inverter left, which is weighed as 10 um of wire.
proc signal {function inverted group} {
  set key [expr {$inverted ? "$function,inverted" : $function}]
  set other [expr {$inverted ? $function : "$function,inverted"}]
  set best ""
  set chain [concat $::eco_nets($key) $::eco_nets($other)]
  foreach last {1 0} {
    foreach {name flip} [list $key 0 $other 1] {
      foreach net_name $::eco_nets($name) {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
          error "eco1: net $net_name of $name is not in the layout"
        }
        if {$last && [feeds_copy $net $chain]} {
          continue
        }
        set reach [distance $::group_site($group) [driver_point $net]]
        set cost [expr {double($reach + $flip * 10 * $::dbu) / [drive_strength $net]}]
        if {$flip && [inverter_kind $group] eq ""} {
          continue
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_flip $flip
          set best_reach $reach
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco1: no net carries $function"
  }
  puts $::log [format "signal %s%s from %s%s, driver %s um from the site" $function [expr {$inverted ? " inverted" : ""}] \
    [$best getName] [expr {$best_flip ? " through a spare inverter" : ""}] [microns $best_reach]]
  if {!$best_flip} {
    if {[string match clear_or_reset* $function]} {
      return [repeat $best $best_reach]
    }
    return $best
  }
  set inverter [take_spare $group [inverter_kind $group]]
  foreach mterm [[$inverter getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      join_pin $inverter [$mterm getName] $best
    }
  }
  return [output_net $inverter "${group}_[$inverter getName]"]
}

# Repeat a far clear with the spare buffer of the group nearest its driver
# A counter's clear lies on its old path too, and a buffer there loads it with a short wire
# where the new gate's own wire would be long.
proc repeat {net reach} {
  if {$reach <= $::repeat_distance * $::dbu} {
    return $net
  }
  set source [driver_point $net]
  set best ""
  foreach group $::groups {
    if {![spare_left $group BUFx2]} {
      continue
    }
    set spot [center [lindex [dict get $::spare_cells $group] 0 1]]
    set away [distance $spot $source]
    if {$best eq "" || $away < $best_away} {
      set best $group
      set best_away $away
    }
  }
  if {$best eq "" || $best_away >= $reach / 2} {
    return $net
  }
  set buffer [take_spare $best BUFx2]
  set ::group_used($best) 1
  join_pin $buffer A $net
  puts $::log [format "signal %s repeated by %s, %s um from its driver" [$net getName] [$buffer getName] [microns $best_away]]
  return [output_net $buffer "[$net getName]_[$buffer getName]"]
}

# The first free inverting kind of a group, whose inputs can be joined to make an inverter
proc inverter_kind {group} {
  foreach kind {INVx2 NAND2x1 AOI22x1 OAI22x1} {
    if {[spare_left $group $kind]} {
      return $kind
    }
  }
  return ""
}

# Whether a group has a cell of a kind free, beyond those that it keeps for a later counter
proc spare_left {group kind} {
  set free 0
  foreach entry [dict get $::spare_cells $group] {
    lassign $entry cell_kind inst
    if {$cell_kind eq $kind && ![info exists ::spare_taken([$inst getName])]} {
      incr free
    }
  }
  set kept [expr {[info exists ::kept($group,$kind)] ? $::kept($group,$kind) : 0}]
  return [expr {$free > $kept}]
}

# Put a spare's output in front of a register's D pin, and return the net that it displaced
proc drive_register {register inst name} {
  set flop [$::block findInst $register]
  if {$flop eq "NULL"} {
    error "eco1: no register $register"
  }
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set net [output_net $inst $name]
  $d_pin disconnect
  $d_pin connect $net
  lappend ::touched_nets $old
  puts $::log [format "register %s: D from %s, %s um away, in front of net %s" $register [$inst getName] \
    [microns [distance [center $flop] [center $inst]]] [$old getName]]
  return $old
}

# Find a register by its name without the synthesis suffix
# The database keeps the netlist's escapes in front of the brackets.
proc register_named {name} {
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      return [$inst getName]
    }
  }
  error "eco1: no register $name"
}

set touched_nets {}

# Restart each counter with its own event
# The counter's bit 0 takes its old next state, or that with the event, which only a clear
# forces low: d = old | (rst_n & clear & event). A group can take two counters, one on its
# NOR2 and AO22 and one on a NAND2, an inverter and its OAI22, or one counter that has little
# slack, on its NOR2, two NAND2 and an inverter:
#   first:  x = !(rst | !clear_or_reset), d = x & event | old
#   second: x_n = !(rst_n & clear_or_reset), d = !(!old & (x_n | !event))
# Each counter, least slack first, goes to the free place nearest both its register and the old
# next state's driver, since the old path is the longer one. A second place counts 25 um more,
# because its clear comes from the weaker drivers of the other polarity.
set counters {}
for {set link 0} {$link < 6} {incr link} {
  lappend counters [list "u_core_regs.crc_errors\[$link\]\[0\]" clear_or_reset_link$link crc_event$link crc_errors${link}_0]
  lappend counters [list "u_core_regs.replays\[$link\]\[0\]" clear_or_reset_link$link replay_event$link replays${link}_0]
}
for {set counter 0} {$counter < 2} {incr counter} {
  lappend counters [list "u_core_regs.poisoned_packets\[$counter\]\[0\]" clear_or_reset_poison$counter poison_event$counter poisoned_packets${counter}_0]
}

# Nets whose driver lies farther from a site than this are repeated
set repeat_distance 25.0

# Order the counters by their setup slack at the slow corner before the change, least first
# A counter with less slack than this takes a group of its own, whose inverter and NAND2 add
# some 40 ps to the old path where the AO22 adds some 60: d = !(!old & !(x & event)).
set fast_counter_slack 180.0
set ordered {}
foreach counter $counters {
  set register [register_named [lindex $counter 0]]
  set paths [find_timing_paths -to [get_pins $register/D] -path_delay max -corner SS -sort_by_slack -group_path_count 5]
  set slack [get_property [lindex $paths 0] slack]
  puts $log [format "counter %s: setup slack %.1f ps at SS before the change" [lindex $counter 3] $slack]
  lappend ordered [list $slack $register $counter]
}

set placed {}
foreach entry [lsort -real -index 0 $ordered] {
  lassign $entry slack register counter
  set flop [$block findInst $register]
  set point [list [center $flop] [driver_point [[$flop findITerm D] getNet]]]
  set best ""
  set places [expr {$slack < $fast_counter_slack ? "fast" : "first second"}]
  foreach group $groups {
    set spot [center [lindex [dict get $spare_cells $group] 0 1]]
    foreach place $places {
      set reach [expr {[distance $spot [lindex $point 0]] + [distance $spot [lindex $point 1]] + ($place eq "second" ? 10 * $dbu : 0)}]
      set free [expr {$place eq "fast" ? [llength [array names place_used $group,*]] == 0 \
        : ![info exists place_used($group,$place)] && ![info exists place_used($group,fast)]}]
      if {$free && ($best eq "" || $reach < $best_reach)} {
        set best [list $group $place]
        set best_reach $reach
      }
    }
  }
  lassign $best group place
  set counter_group($register) [list $group $place $counter]
  set place_used($group,$place) 1
  lappend placed $register
}

# Keep an inverter of each group with a second counter for that counter's old next state
foreach register $placed {
  lassign $counter_group($register) group place
  if {$place eq "second"} {
    set kept($group,INVx2) 1
    set kept($group,NAND2x1) 1
  } elseif {$place eq "fast"} {
    set kept($group,INVx2) 1
    set kept($group,NAND2x1) 2
    set kept($group,OAI22x1) 1
  }
}

foreach register $placed {
  lassign $counter_group($register) group place counter
  lassign $counter name clear_function event_function net_name
  set ::group_used($group) 1
  set ::group_site($group) [center [lindex [dict get $spare_cells $group] 0 1]]
  puts $log "site $net_name: group $group, $place place"
  if {$place eq "fast"} {
    set old_inverter [take_spare $group INVx2 1]
    set count_gate [take_spare $group NAND2x1 1]
    set event_gate [take_spare $group NAND2x1 1]
    set clear_gate [take_spare $group NOR2x1]
    join_pin $clear_gate A [signal core_reset_n 1 $group]
    join_pin $clear_gate B [signal $clear_function 1 $group]
    join_pin $event_gate A [output_net $clear_gate clear_$net_name]
    join_pin $event_gate B [signal $event_function 0 $group]
    join_pin $count_gate B [output_net $event_gate ${net_name}_restart_n]
    set old [drive_register $register $count_gate $net_name]
    join_pin $old_inverter A $old
    join_pin $count_gate A [output_net $old_inverter ${net_name}_old_n]
  } elseif {$place eq "first"} {
    set clear_gate [take_spare $group NOR2x1]
    join_pin $clear_gate A [signal core_reset_n 1 $group]
    join_pin $clear_gate B [signal $clear_function 1 $group]
    set count_gate [take_spare $group AO22x1]
    join_pin $count_gate A1 [output_net $clear_gate clear_$net_name]
    join_pin $count_gate A2 [signal $event_function 0 $group]
    set old [drive_register $register $count_gate $net_name]
    join_pin $count_gate B1 $old
    join_pin $count_gate B2 $old
  } else {
    set old_inverter [take_spare $group INVx2 1]
    set clear_gate [take_spare $group NAND2x1 1]
    join_pin $clear_gate A [signal core_reset_n 0 $group]
    join_pin $clear_gate B [signal $clear_function 0 $group]
    set count_gate [take_spare $group OAI22x1]
    join_pin $count_gate B1 [output_net $clear_gate clear_${net_name}_n]
    join_pin $count_gate B2 [signal $event_function 1 $group]
    set old [drive_register $register $count_gate $net_name]
    join_pin $old_inverter A $old
    set old_n [output_net $old_inverter ${net_name}_old_n]
    join_pin $count_gate A1 $old_n
    join_pin $count_gate A2 $old_n
  }
}

# Hold a loss of lock in a spare register of the management domain
# The decode group makes the clear, c = new_access & is_status & write & wdata[2], and the
# register's group sets the bit on !locked and keeps it unless c: d = rst_n & !(locked & (qn | c)).
set status_bit [register_named "u_reg_port.reg_rdata\[2\]"]
set lock_group [nearest_group [center [$block findInst $status_bit]]]
set decode_group [nearest_group [center [$block findInst $status_bit]]]
puts $log "site lock lost: register group $lock_group, decode group $decode_group"
set kept($decode_group,INVx2) 2
set kept($decode_group,NAND2x1) 2
set kept($lock_group,INVx2) 1
set kept($lock_group,NAND2x1) 1

set select_gate [take_spare $decode_group NAND2x1 1]
join_pin $select_gate A [signal new_access 0 $decode_group]
join_pin $select_gate B [signal is_status 0 $decode_group]
set status_access_n [output_net $select_gate status_access_n]
set select_inverter [take_spare $decode_group INVx2 1]
join_pin $select_inverter A $status_access_n
set status_access [output_net $select_inverter status_access]

set write_gate [take_spare $decode_group NOR2x1]
join_pin $write_gate A [signal write 1 $decode_group]
join_pin $write_gate B [signal write_data_2 1 $decode_group]
set write_one [output_net $write_gate status_write_one]
set clear_gate [take_spare $decode_group NAND2x1 1]
join_pin $clear_gate A $status_access
join_pin $clear_gate B $write_one
set lock_clear_n [output_net $clear_gate lock_clear_n]
set clear_inverter [take_spare $decode_group INVx2 1]
join_pin $clear_inverter A $lock_clear_n
set lock_clear [output_net $clear_inverter lock_clear]

set lock_flop [take_spare $lock_group SDFHx1]
set lock_lost_n [output_net $lock_flop lock_lost_n QN]
set keep_gate [take_spare $lock_group AO22x1]
set locked [signal locked 0 $lock_group]
join_pin $keep_gate A1 $locked
join_pin $keep_gate A2 $lock_lost_n
join_pin $keep_gate B1 $locked
join_pin $keep_gate B2 $lock_clear
set keep [output_net $keep_gate lock_keep]
set next_gate [take_spare $lock_group NOR2x1]
join_pin $next_gate A [signal mgmt_reset_n 1 $lock_group]
join_pin $next_gate B $keep
join_pin $lock_flop D [output_net $next_gate lock_lost_next]

# Clock the register from the nearest leaf of the management clock tree
set best ""
foreach inst [$block getInsts] {
  if {![string match "u_reg_port.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set reach [distance [center $lock_flop] [driver_point $clock_net]]
  if {$best eq "" || $reach < $best_reach} {
    set best $clock_net
    set best_reach $reach
  }
}
if {$best eq ""} {
  error "eco1: no register of u_reg_port has a clock"
}
join_pin $lock_flop CLK $best
puts $log [format "register lock lost: spare %s, clock from leaf %s, driver %s um away" [$lock_flop getName] [$best getName] [microns $best_reach]]

# Read the bit as STATUS[2]
# The read register loads in an access to STATUS, when its old next state is 0, so the bit is
# ORed in: d = old | (status_access & !write & q).
set read_select [take_spare $lock_group NAND2x1 1]
join_pin $read_select A $status_access
join_pin $read_select B [signal write 1 $lock_group]
set read_gate [take_spare $lock_group OAI22x1]
join_pin $read_gate A1 [output_net $read_select status_read_n]
join_pin $read_gate A2 $lock_lost_n
set old [drive_register $status_bit $read_gate reg_rdata_2]
set read_inverter [take_spare $lock_group INVx2 1]
join_pin $read_inverter A $old
set old_n [output_net $read_inverter reg_rdata_2_old_n]
join_pin $read_gate B1 $old_n
join_pin $read_gate B2 $old_n

# Hold every used spare again
foreach name [array names spare_taken] {
  [$block findInst $name] setDoNotTouch 1
}

# List the spares used by group and kind
foreach group [lsort -integer [array names group_used]] {
  set used {}
  foreach name [lsort [array names spare_taken]] {
    if {$spare_taken($name) == $group} {
      lappend used [lindex [split $name _] end]
    }
  }
  set first [lindex [dict get $spare_cells $group] 0 1]
  puts $log [format "group %s at (%s, %s) um: %s" $group {*}[lmap value [center $first] {microns $value}] [join $used " "]]
}
puts "eco1: [array size spare_taken] spare cells used in [array size group_used] groups"
puts $log "spare cells used: [array size spare_taken] in [array size group_used] groups"

# Route the changed nets again
# Their old wires reach pins that now belong to other nets, so they are removed first. The
# router keeps every other wire as it is.
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
set wire_before 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route again, [microns $wire_before] um of their wire removed"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco1_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 0
set wire_after 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco1: net [$net getName] has no wire after routing"
  }
  incr wire_after [$wire getLength]
}
puts $log [format "nets routed again: %d, wire %s um before and %s um after" $rerouted [microns $wire_before] [microns $wire_after]]
foreach net $touched_nets {
  puts $log "net [$net getName]"
}

# List the other nets whose wire the router changed
set changed_names [lmap net $touched_nets {$net getName}]
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$name ni $changed_names && [info exists start_wire($name)] && $start_wire($name) != $length} {
    lappend moved [format "%s %s um to %s um" $name [microns $start_wire($name)] [microns $length]]
  }
}
puts $log "other nets whose wire the router changed: [llength $moved]"
foreach line $moved {
  puts $log "moved $line"
}
puts "eco1: [llength $moved] other nets changed by the router"
close $log
puts [format "eco1: wire of the changed nets %s um before, %s um after" [microns $wire_before] [microns $wire_after]]
check_placement -verbose

write_db $results/5_4_eco1.odb
write_def $results/5_4_eco1.def
