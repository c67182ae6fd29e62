# Clock and reset spacing

# Give a net twice the layers' spacing unless it has a rule already
# The tree builder gives its own root nets a rule of its own at double spacing, so the hand-built
# trunk, the partitions' taps and the reset trees take one of the same kind.
proc double_space {net} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule double_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name double_spacing -spacing *2
    set rule [$block findNonDefaultRule double_spacing]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  $net setNonDefaultRule $rule
  return 1
}

# Space the clock nets from the PLL to the partitions' and ports' clock pins
proc space_clock_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern {clock_trunk_* partition_clock_* forwarded_clock_* management_clock_* u_clock_reset.u_root.* u_clock_reset.u_test_mux.* u_clock_reset.u_mgmt_mux.*} {
      if {[string match $pattern $name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            incr count [double_space [$iterm getNet]]
          }
        }
        break
      }
    }
  }
  incr count [double_space [[[$block findInst u_pll] findITerm clk_out] getNet]]
  puts "spacing: $count clock nets spaced"
}

# Space the reset trees, from the reset ports and synchronizers through buffers and inverters
# to the registers' asynchronous pins and the partitions' reset pins
proc space_reset_trees {} {
  set sources [get_ports {core_rst_n mgmt_rst_n}]
  foreach pattern {u_clock_reset.*.u_bypass u_clock_reset.fanout_rst_n* u_clock_reset.port_rst_n* u_clock_reset.top_rst_n*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "spacing: no reset source matches $pattern"
    }
    foreach cell $cells {
      lappend sources {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set seen [dict create]
  set queue [lmap source $sources {get_nets -of_objects $source}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  foreach pin [all_registers -async_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set seen [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $seen {
    incr count [double_space [sta::sta_to_db_net $net]]
  }
  puts "spacing: [dict size $seen] reset tree nets, $count of them newly spaced"
}
