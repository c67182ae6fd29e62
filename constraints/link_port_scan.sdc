# Link port, scan shift mode

# scan shift clock, 100 MHz
create_clock -name clk_scan -period 10000 [get_ports clk]
set core_clock clk_scan

# Scan shift holds test mode and the scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port budgets outside the partition, 70% of the shift period on every group
set port_budgets [dict create]
foreach group {link_in link_out xbar_in xbar_out sa_grant sa_out cr_in cr_out cfg stat rst} {
  dict set port_budgets $group [list [expr {0.7 * 10000}] 0]
}
set scan_input_delay [expr {0.7 * 10000}]

# Each chain ends in a lockup latch that opens on the falling edge, so the next partition's
# first scan flop is reached in the second half of the period: 40% of it is left outside.
set scan_output_delay [expr {0.4 * 10000}]

source [file join [file dirname [info script]] link_port_common.sdc]
