# Link port, functional mode of the 950 MHz grade

# core clock, 950 MHz (PLL_CONFIG 12'h113), rounded down to 1052 ps
create_clock -name clk_core -period 1052 [get_ports clk]
set core_clock clk_core

# Functional mode holds both test controls low: scan muxes pass data and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the partition, latest and earliest, in ps
# The top's share of each latest budget at 850 MHz, scaled by 1052/1176 and rounded up to
# 10 ps; the link groups keep the PHY adapters' 640 ps, which do not scale. The earliest
# budgets are the 850 MHz grade's, since hold does not follow the period. The link inputs are
# measured on the grade's routed top instead, which takes up to 804.7 ps of the period there:
# 810 ps keeps 5.3 ps of setup margin, all that the partition's window allows, and the earliest
# budget of 0 leaves the partition's hold repair at its own margin. The specification's timing
# plan gives the derivation.
set port_budgets [dict create \
  link_in {810 0} \
  link_out {730 -20} \
  xbar_in {610 20} \
  xbar_out {510 -40} \
  sa_grant {390 30} \
  sa_out {850 -10} \
  cr_in {790 60} \
  cr_out {300 -40} \
  cfg {780 50} \
  stat {630 10} \
  rst {670 90}]
set scan_input_delay [expr {0.7 * 1052}]
set scan_output_delay [expr {0.7 * 1052}]

source [file join [file dirname [info script]] link_port_common.sdc]

# The chain outputs carry no functional data. With scan_en held low, the first scan flop of
# the next partition takes its functional input, so nothing captures them in this mode.
set_false_path -to [get_ports scan_out*]
