# Link port, functional mode

# core clock, 850 MHz
create_clock -name clk_core -period 1176 [get_ports clk]
set core_clock clk_core

# Functional mode holds both test controls low: scan muxes pass data and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the partition, latest and earliest, in ps
# Each is the time the top takes on its side: the die edge's 640 ps or the hub's register, the
# top's wire and buffers, and its clock's offset from the partition's, measured on the routed
# top, with 20 ps kept for setup and 10 ps for hold. The integration notes give the derivation.
set port_budgets [dict create \
  link_in {820 -10} \
  link_out {740 -10} \
  xbar_in {590 100} \
  xbar_out {530 -10} \
  sa_grant {460 100} \
  sa_out {800 -10} \
  cr_in {810 120} \
  cr_out {340 -30} \
  cfg {780 130} \
  stat {720 20} \
  rst {830 160}]
set scan_input_delay [expr {0.7 * 1176}]
set scan_output_delay [expr {0.7 * 1176}]

source [file join [file dirname [info script]] link_port_common.sdc]

# The chain outputs carry no functional data. With scan_en held low, the first scan flop of
# the next partition takes its functional input, so nothing captures them in this mode.
set_false_path -to [get_ports scan_out*]
