# Link port settings

set design link_port

# views
set macro_lefs [list \
  $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef]
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]

# floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
set site asap7sc7p5t
set north_sram fakeregfile_128x64
set south_sram fakeregfile_64x64
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# pins
set north_prefixes {xbar_ sa_ cr_ cfg_ stat_ clk rst_n scan_ test_mode}
set south_prefixes {link_}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 2
set pin_corner_avoidance 2.0

# power grid
set supply_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set sram_grid_halo 2.0
# straps of the SRAMs' own grid, over the core's, none by default
set sram_m5_strap {}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# placement
set place_density 0.70
set place_padding 1

# spare cells for metal-only changes, a group at every grid point
# The pitch is derived in the specification's floorplan section: a change needs at most 45 um
# of new wire, which an x1 spare drives at SS with two thirds of the 200 ps slew limit.
set spare_pitch 22.5
set spare_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* *DFFHQx4* *DFFL*}

# clock tree
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_max_skew 25
# Hold is repaired 10 ps past zero: extraction took about 2 ps of it, and flat timing of both
# levels takes 4 to 6 ps more inside the partition.
set hold_margin 10

# scan
set scan_chains 8
set scan_flops {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}
set scan_inverter INVx2_ASAP7_75t_R
set scan_lockup DLLx1_ASAP7_75t_R
set scan_exclude {}
set scan_band 8.1

# A speed grade's own settings, where GRADE names one, over those above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
