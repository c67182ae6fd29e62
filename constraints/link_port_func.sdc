# Link port, functional mode

# core clock, 850 MHz
create_clock -name clk_core -period 1176 [get_ports clk]
set core_clock clk_core

# Functional mode holds both test controls low: scan muxes pass data and clock gates obey their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port budgets outside the partition
set link_delay 640
set top_delay [expr {0.7 * 1176}]
set scan_output_delay $top_delay

source [file join [file dirname [info script]] link_port_common.sdc]

# The chain outputs carry no functional data. With scan_en held low, the first scan flop of
# the next partition takes its functional input, so nothing captures them in this mode.
set_false_path -to [get_ports scan_out*]
