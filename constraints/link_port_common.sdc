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

# port groups
set port_groups [dict create \
  link_in [get_ports {link_in_fwd* link_in_rev*}] \
  link_out [get_ports {link_out_fwd* link_out_rev*}] \
  xbar_in [get_ports xbar_in_*] \
  xbar_out [get_ports xbar_out_*] \
  sa_grant [get_ports sa_grant_*] \
  sa_out [get_ports {sa_desc_* sa_flit_*}] \
  cr_in [get_ports cr_congestion*] \
  cr_out [get_ports {cr_count* cr_link_up cr_tx_release*}] \
  cfg [get_ports cfg_*] \
  stat [get_ports stat_*] \
  rst [get_ports rst_n]]
set link_outputs [dict get $port_groups link_out]
set top_outputs [concat {*}[lmap group {xbar_out sa_out cr_out stat} {dict get $port_groups $group}]]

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

# port budgets of each group, latest and earliest
dict for {group ports} $port_groups {
  lassign [dict get $port_budgets $group] latest earliest
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay {*}$outside -max $latest $ports
    set_input_delay {*}$outside -min $earliest $ports
  } else {
    set_output_delay {*}$outside -max $latest $ports
    set_output_delay {*}$outside -min $earliest $ports
  }
}

# scan chain inputs
set_input_delay {*}$outside -max $scan_input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# scan chain outputs, launched by the lockup latches
set_output_delay {*}$outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
