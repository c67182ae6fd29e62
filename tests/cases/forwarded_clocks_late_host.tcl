# Host clock forwarded late

set chain_length 6
for {set stage 0} {$stage < $chain_length} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports clk_core_host]] \
    -buffer_name forward_delay_$stage -net_name forward_delay_$stage
}
puts "check_forwarded_clocks: delaying clk_core_host by $chain_length buffers"
