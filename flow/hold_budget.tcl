# Link port hold margin

# Repair hold on the link ports a margin past their budget. The top's clock tree adds its own
# skew and derate between the link pins and the partition's registers, and the top has no room
# for delay cells on those nets, which run from its die edge straight onto the partition's pins.
if {[info exists link_hold_margins]} {
  lassign $link_hold_margins input_margin output_margin
  set outside [at_mean_arrival $link_clock]
  set_input_delay {*}$outside -min [expr {-$input_margin}] [get_ports $link_inputs]
  set_output_delay {*}$outside -min [expr {-$output_margin}] [get_ports $link_outputs]
  puts "hold_budget: link inputs repaired $input_margin ps and outputs $output_margin ps past their hold budget"
}
