# One management register clocked late

if {$::check_mode ne "func"} {
  return
}

# Take a register that the management clock alone reaches. The delay is more than a core period,
# which the management tree's limit stays below.
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "clk_mgmt"
    && ![get_property [get_property $pin instance] is_macro]} {
    set sink $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 1500
puts "check_clock_tree: delaying the clock of [get_full_name $sink] by 1500 ps"
