# Torus router, constraints shared by the modes

# clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PLL's views give one figure at every corner, so it takes the derate of a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */core_pll]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */core_pll]

# electrical limits
set_max_transition 200 [current_design]

# link ports, PHY adapters at the die edge
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]

# host ports, the host-interface block in the notch
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

# register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]

# scan chain ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set outside_mgmt [at_mean_arrival $mgmt_clock]

# link interface
set_input_delay {*}$outside -max $link_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# host interface
set_input_delay {*}$outside -max $host_delay $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $host_delay $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# register port, on the management clock
set_input_delay {*}$outside_mgmt -max $register_delay $register_inputs
set_input_delay {*}$outside_mgmt -min 0 $register_inputs
set_output_delay {*}$outside_mgmt -max $register_delay $register_outputs
set_output_delay {*}$outside_mgmt -min 0 $register_outputs

# scan chains
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
