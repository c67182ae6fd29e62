# Link port, scan shift mode of the 950 MHz grade

# scan shift clock, 100 MHz
create_clock -name clk_scan -period 10000 [get_ports clk]
set core_clock clk_scan

# Scan shift holds test mode and the scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets outside the partition: 70% of the shift period on every group, and the
# functional mode's earliest delays, since shift clocks both levels through the same trees
set port_budgets [dict create \
  link_in 0 link_out -20 xbar_in 20 xbar_out -40 sa_grant 30 sa_out -10 \
  cr_in 60 cr_out -40 cfg 50 stat 10 rst 90]
dict for {group earliest} $port_budgets {
  dict set port_budgets $group [list [expr {0.7 * 10000}] $earliest]
}
set scan_input_delay [expr {0.7 * 10000}]

# Each chain ends in a lockup latch that opens on the falling edge, so the next partition's
# first scan flop is reached in the second half of the period: 40% of it is left outside.
set scan_output_delay [expr {0.4 * 10000}]

source [file join [file dirname [info script]] link_port_common.sdc]
