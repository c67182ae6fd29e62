# Torus router, functional mode of the 950 MHz grade

# The core clock starts at an inner pin, the output of the PLL black box, which multiplies ref_clk by 9.5 once software has written PLL_CONFIG
# 12'h113; the reset configuration 12'h111 starts it at 850 MHz, which a layout closed at 1052 ps holds.
create_clock -name clk_core -period 1052 [get_pins u_pll/clk_out]
set core_clock clk_core

# management clock, the PLL's reference
create_clock -name clk_mgmt -period 10000 [get_ports ref_clk]
set mgmt_clock clk_mgmt

# Forwarded core clocks leave through a buffer of their own, so the PHY adapters and the host see the core clock at their pins.
foreach port [list clk_core_host {*}[lmap link {xp xn yp yn zp zn} {string cat clk_core_link_ $link}]] {
  create_generated_clock -name $port -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports $port]
}

# Functional mode holds both test controls low: the clock mux passes the PLL, scan muxes pass data and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port budgets outside the router
set link_delay 640
set host_delay 470
set register_delay 4000
set scan_delay [expr {0.5 * 1052}]
set scan_output_delay $scan_delay

source [file join [file dirname [info script]] torus_router_common.sdc]

# clock domain crossings
# Register accesses cross between clk_mgmt and clk_core by a four-phase handshake with two-flop
# synchronizers each way, and address and data are held while the request is up. Each crossing
# is bounded to one core period, and hold is not checked between the asynchronous clocks.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

# asynchronous resets
# Both resets are asynchronous pins that only reset synchronizers take. They are bounded to one
# core period, so every synchronizer sees an edge within a cycle, and have no hold check.
set_max_delay 1052 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# The chain outputs carry no functional data, and a tester reads them only in shift mode. They
# leave from the last partition's lockup latches, which open half a period late.
set_false_path -to [get_ports scan_out*]

# Shift data pins carry nothing in functional mode, where the scan enable is held low. The
# proof is sign-off's equivalence of the routed netlist with the RTL, with scan_en held at 0,
# in which no shift data pin reaches any register or output. The pins only exist once scan is
# inserted, and they are taken by the clock of their register or lockup latch; the chain
# inputs of the partitions belong to the core clock. All registers of the design count, so
# that the partitions' own pins are reached when both levels are timed flat.
proc clock_names_of {cell} {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  return [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
}
set shift_clock [dict create]
set shift_pins [dict create]
foreach shift_pin [get_pins -quiet u_port_*/scan_in*] {
  dict set shift_clock [get_full_name $shift_pin] $core_clock
  dict set shift_pins [get_full_name $shift_pin] $shift_pin
}
foreach shift_pin [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet -hierarchical scan_lockup_*/D]] {
  set clock [expr {[lsearch -exact [clock_names_of [get_cells -of_objects $shift_pin]] $mgmt_clock] >= 0 ? $mgmt_clock : $core_clock}]
  dict set shift_clock [get_full_name $shift_pin] $clock
  dict set shift_pins [get_full_name $shift_pin] $shift_pin
}

# A chain changes clock only behind a lockup latch or at its input port, whose budget belongs
# to the core clock. Where the clock changes, the hop keeps a bound as a crossing: one period
# of ref_clk, which shifts it. Every other shift data pin is driven from its own clock and
# takes the false path as an endpoint alone, with no clock named, which keeps the timing
# record of a whole run short.
proc chain_loads {net shift_clock} {
  # the shift data pins that a chain net reaches through buffers and delay cells
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $shift_clock [get_full_name $load]]} {
          lappend found [get_full_name $load]
        } else {
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set hops [dict create]
# The top's own lockup latches alone: a partition's chain keeps the core clock from end to end.
foreach lockup_output [get_pins -quiet scan_lockup_*/Q] {
  set source [lindex [clock_names_of [get_cells -of_objects $lockup_output]] 0]
  set loads [chain_loads [get_nets -of_objects $lockup_output] $shift_clock]
  if {[llength $loads] == 0} {
    error "no shift data pin behind [get_full_name $lockup_output]"
  }
  foreach name $loads {
    dict set hops $name $source
  }
}
# A port's net bears the port's name.
foreach chain_input [get_ports scan_in*] {
  set loads [chain_loads [get_nets -quiet [get_full_name $chain_input]] $shift_clock]
  if {[llength $loads] == 0} {
    error "no shift data pin behind [get_full_name $chain_input]"
  }
  foreach name $loads {
    dict set hops $name $core_clock
  }
}
set same_clock {}
set crossings [dict create]
dict for {name clock} $shift_clock {
  if {[dict exists $hops $name] && [dict get $hops $name] ne $clock} {
    dict lappend crossings [dict get $hops $name] [dict get $shift_pins $name]
  } else {
    lappend same_clock [dict get $shift_pins $name]
  }
}
if {[llength $same_clock] > 0} {
  set_false_path -to $same_clock
}
dict for {source pins} $crossings {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $source] -to $pins
}
