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

source [file join [file dirname [info script]] link_port_common.sdc]
