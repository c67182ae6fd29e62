# One register clocked late in scan

if {$::check_mode ne "scan"} {
  return
}
set sink [lindex [all_registers -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 150
puts "check_clock_tree: delaying the scan clock of [get_full_name $sink] by 150 ps"
