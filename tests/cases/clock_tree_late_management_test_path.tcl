# Management clock mux slow on its test input

if {$::check_mode ne "scan"} {
  return
}
set mux [get_cells $::management_mux]
set input [get_pins -of_objects $mux -filter "name == $::mux_test_input"]
set output [get_pins -of_objects $mux -filter "direction == output"]
set_assigned_delay -cell -from $input -to $output 150
puts "check_clock_tree: [get_full_name $input] reaches [get_full_name $output] after 150 ps"
