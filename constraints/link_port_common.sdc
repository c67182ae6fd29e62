# Link port, constraints shared by the modes

# clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# electrical limits
set_max_transition 200 [current_design]

# link ports, PHY adapters at the die edge
set link_inputs [get_ports {link_in_fwd* link_in_rev*}]
set link_outputs [get_ports {link_out_fwd* link_out_rev*}]

# ports toward the top
set top_inputs [get_ports {rst_n xbar_in_* sa_grant_* cr_congestion* cfg_*}]
set top_outputs [get_ports {xbar_out_* sa_desc_* sa_flit_* cr_count* cr_link_up cr_tx_release* stat_*}]

# scan chain ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $link_outputs
set_load 5 [concat $top_outputs $scan_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

# link interface
set_input_delay {*}$outside -max $link_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# top interface, about 30% of the period inside the partition
set_input_delay {*}$outside -max $top_delay [concat $top_inputs $scan_inputs]
set_input_delay {*}$outside -min 0 [concat $top_inputs $scan_inputs]
set_output_delay {*}$outside -max $top_delay $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# scan chain outputs, launched by the lockup latches
set_output_delay {*}$outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
