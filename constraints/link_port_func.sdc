# Link port, functional mode

# core clock, 850 MHz
create_clock -name clk_core -period 1176 [get_ports clk]
set core_clock clk_core

# Functional mode holds both test controls low: scan muxes pass data and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the partition, latest and earliest, in ps
# Each is the time the top takes on its side, measured port by port on the routed top at SS,
# and at SS and FF for the earliest: the die edge's 640 ps or the hub's register, the top's
# buffers and wire, and its clock's offset from the partition's. Setup keeps at least 20 ps
# and hold 10 ps, but the link inputs 8 ps of hold, since their window inside the partition
# allows no more. The specification gives the derivation.
set port_budgets [dict create \
  link_in {850 -20} \
  link_out {740 -20} \
  xbar_in {680 20} \
  xbar_out {560 -40} \
  sa_grant {430 30} \
  sa_out {950 -10} \
  cr_in {880 60} \
  cr_out {330 -40} \
  cfg {870 50} \
  stat {700 10} \
  rst {740 90}]
set scan_input_delay [expr {0.7 * 1176}]
set scan_output_delay [expr {0.7 * 1176}]

source [file join [file dirname [info script]] link_port_common.sdc]

# The chain outputs carry no functional data. With scan_en held low, the first scan flop of
# the next partition takes its functional input, so nothing captures them in this mode.
set_false_path -to [get_ports scan_out*]
