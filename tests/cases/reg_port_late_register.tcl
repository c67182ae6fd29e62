# The register that the earliest register port input path reaches, clocked 300 ps late

set ends [find_timing_paths -from [get_ports -filter "direction == input" reg_*] -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "reg_port_window: case: no register port input path"
  exit 1
}
set end [get_property [lindex $ends 0] endpoint]
set clock_pin [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
if {[llength $clock_pin] != 1} {
  puts "reg_port_window: case: no clock pin at [get_full_name $end]"
  exit 1
}
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 300
puts "reg_port_window: case: delaying the clock of [get_full_name $clock_pin] by 300 ps"
