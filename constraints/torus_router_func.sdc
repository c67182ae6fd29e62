# Torus router, functional mode

# The core clock starts at an inner pin, the output of the PLL black box, which multiplies ref_clk by 8.5.
create_clock -name clk_core -period 1176 [get_pins u_pll/clk_out]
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
set scan_delay [expr {0.5 * 1176}]
set scan_output_delay $scan_delay

source [file join [file dirname [info script]] torus_router_common.sdc]

# clock domain crossings
# Register accesses cross between clk_mgmt and clk_core by a four-phase handshake with two-flop
# synchronizers each way, and address and data are held while the request is up. Each crossing
# is bounded to one core period, and hold is not checked between the asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

# asynchronous resets
# Both resets are asynchronous pins that only reset synchronizers take. They are bounded to one
# core period, so every synchronizer sees an edge within a cycle, and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# The chain outputs carry no functional data, and a tester reads them only in shift mode. They
# leave from the last partition's lockup latches, which open half a period late.
set_false_path -to [get_ports scan_out*]

# Shift data pins carry nothing in functional mode, where the scan enable is held low. The
# proof is sign-off's equivalence of the routed netlist with the RTL, with scan_en held at 0,
# in which no shift data pin reaches any register or output. The pins only exist once scan is
# inserted, and they are taken by the clock of their register: the chain inputs of the
# partitions and the lockup latches ahead of them belong to the core clock. All registers of
# the design count, so that the partitions' own pins are reached when both levels are timed
# flat.
set core_shift_data [concat [get_pins -quiet u_port_*/scan_in*] [get_pins -quiet -hierarchical scan_lockup_*/D]]
set mgmt_shift_data {}
foreach shift_pin [get_pins -quiet -hierarchical */SI] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $shift_pin] -filter "is_clock"]
  if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] $mgmt_clock] >= 0} {
    lappend mgmt_shift_data $shift_pin
  } else {
    lappend core_shift_data $shift_pin
  }
}
set_false_path -from [get_clocks $core_clock] -to $core_shift_data
if {[llength $mgmt_shift_data] > 0} {
  set_false_path -from [get_clocks $mgmt_clock] -to $mgmt_shift_data
}

# Chain hops between the two clocks carry nothing in functional mode either, but as crossings
# they keep a bound: one period of ref_clk, which shifts them. Before the scan swap there is
# no shift data pin on the management clock, and no hop between the clocks.
if {[llength $mgmt_shift_data] > 0} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $core_clock] -to $mgmt_shift_data
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $mgmt_clock] -to $core_shift_data
}
