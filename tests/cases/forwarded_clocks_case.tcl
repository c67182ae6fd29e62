# Forwarded clock case database

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

# Link the case netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design $design

# Give it a core and tracks, which the constraints' layer settings need
initialize_floorplan -die_area {0 0 64.8 64.8} -core_area {5.4 5.4 59.4 59.4} -site $site
source $platform/openRoad/make_tracks.tcl

write_db $::env(CASE_DB)
puts "forwarded_clocks_case: wrote $::env(CASE_DB)"
