# Top repair scope

# Free the scan enable, which both modes hold by case analysis, so that repair sees the slew on its tree
unset_case_analysis [get_ports scan_en]

# Keep repair off the link nets
# Each link port lies on its partition's own pin at the die edge, so no cell can be placed on the
# net between them. The partitions repair hold on these pins with a margin for the top's tree.
set link_nets [get_nets -of_objects [get_ports link_*]]
set_dont_touch $link_nets
puts "repair_scope: [llength $link_nets] link nets kept as they are"

# Repair hold in scan shift with the same margin, then return to the functional mode
# Shift clocks the management and core registers on ref_clk through two trees that part at the
# port, and drives the reset pins as data. The functional constraints time neither.
proc repair_scan_hold {} {
  set_mode scan
  read_sdc $::env(SCAN_SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "repair_scope: hold repair in scan shift"
  repair_timing -hold -hold_margin $::hold_margin
  set_mode func
  uplevel #0 {
    source $::env(FLOW_DIR)/timing.tcl
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
}
