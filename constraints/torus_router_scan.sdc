# Torus router, scan shift mode

# scan shift clock, 100 MHz on ref_clk, which the test clock mux sends to the core domain too
create_clock -name clk_scan -period 10000 [get_ports ref_clk]
set core_clock clk_scan
set mgmt_clock clk_scan

# Forwarded core clocks carry the scan clock through the test clock mux.
foreach port [list clk_core_host {*}[lmap link {xp xn yp yn zp zn} {string cat clk_core_link_ $link}]] {
  create_generated_clock -name $port -source [get_ports ref_clk] -master_clock clk_scan -divide_by 1 [get_ports $port]
}

# Scan shift holds test mode and the scan enable high: the clock mux takes ref_clk, every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port budgets outside the router, half the shift period
set link_delay 5000
set host_delay 5000
set register_delay 5000
set scan_delay 5000

# Each chain ends in a lockup latch that opens on the falling edge, so 40% of the period is
# left outside for the tester's strobe.
set scan_output_delay 4000

source [file join [file dirname [info script]] torus_router_common.sdc]

set reset_inputs [get_ports {core_rst_n mgmt_rst_n}]
# The tester holds both resets high through the shift. In test mode the reset synchronizers
# pass their pins straight through, so a reset that moved would clear the chains as they shift.
set_case_analysis 1 $reset_inputs
set_input_delay {*}$outside -max 5000 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs
