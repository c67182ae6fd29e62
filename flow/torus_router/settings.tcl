# Top settings

set design torus_router

# views
set partition link_port
set partition_lef $::env(PARTITION_LEF)
set pll core_pll
set macro_lefs [list $partition_lef $::env(PLL_LEF)]
set macro_libs [list $::env(PLL_LIB)]
if {[info exists ::env(PARTITION_LIB)]} {
  lappend macro_libs $::env(PARTITION_LIB)
}

# Each corner reads its own views of the PLL and the partition, which lie beside the slow ones.
set corner_macro_libs [dict create]
foreach {corner_name suffix} {SS ss TT tt FF ff} {
  dict set corner_macro_libs $corner_name [lmap lib $macro_libs {
    string map [list _SS.lib _$corner_name.lib _ss.lib _$suffix.lib] $lib
  }]
}

# floorplan
set site asap7sc7p5t
set core_margin 1.08
set partition_order {u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn}
set channel_width 6.0
set track_pitch 0.048
# The hub's crossbar and broadcast wiring runs along the strip on M2, M4 and M6 alone, since M7 is
# vertical; at 55 um it overflowed global routing by 40% in the hub's centre.
set strip_height 90.0
# Rows under the partitions for the link ports' buffers, below the partitions' row halo; a
# whole number of the steps that keep the partitions' pins on track
set port_strip 10.8
set arm_width 70.0
set arm_rise 80.0
set pll_halo 5.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 5.0

# placement regions
set hub_modules {u_xbar u_switch_alloc u_credit_bcast u_inject0 u_inject1 u_receive0 u_receive1}
set hub_density 0.28
set arm_modules {u_reg_port u_core_regs u_clock_reset}

# pins
set arm_prefixes {reg_ scan_ test_mode core_rst_n mgmt_rst_n}
set host_prefixes {host_ clk_core_host}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# the last link clock's pin, east of the channel's middle, where the one before it stands
set forwarded_pin_offset 1.5

# timing
set asynchronous_inputs {core_rst_n mgmt_rst_n}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# The partitions draw about 31 mW each from their M6 pins, four times the top's own density, so
# M7 comes every 5.4 um and M8 every 6.24 um at its widest. With M7 at 10.8 um and M8 at 25 um
# the top's drop was 6.6% at the centre of u_port_xp, and 2.05% with M7 0.544 um wide and M8 at
# 8.32 um. M7 may be 0.64 um wide at most (rule M7.W.2): its straps are 0.544 um wide, centred
# where the 0.8 um straps of a6d29ba were, which read a drop of 0.40%.
set m7_strap {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.128}
set m8_strap {-width 2.0 -spacing 1.12 -pitch 6.24 -offset 5.0}
set bump_pitch 50.0
set bump_size 16.0
# The PLL's VDDA and VSSA bumps reach its M9 strips through a via bar this long, at the bump's
# edge nearest the PLL's middle. Landed over a bump's whole length, 36% of the PLL's current
# was drawn where no drop is measured; over 2 um it is 4.5%, and the worst drop is unchanged.
set pll_landing 2.0
set m9_strap [list -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch -offset 24.0]
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# pins on the notch's edges
# The router counts the notch as a wide obstruction, and the kit keeps 72 nm between wide metal
# and a minimum wire, so pins drawn to the edge left 1,246 spacing markers and shorts against
# it. They stand that far inside the edge through routing, and the finish stage draws each one
# out to the edge, where the block in the notch meets it.
set notch_pin_inset 0.072

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# placement
set place_density 0.60
set place_padding 1
# partial blockage along the hub's south edge in global placement: the partitions below it, its
# height (um) and density (%), or none
set hub_south_blockage {}

# spare cells for metal-only changes, a group at every grid point
# The pitch is derived in the specification's floorplan section: a change needs at most 45 um
# of new wire, which an x1 spare drives at SS with two thirds of the 200 ps slew limit.
set spare_pitch 22.5
set spare_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
# register blocks that take a denser grid of their own, none by default
set spare_dense_modules {}
set spare_dense_pitch $spare_pitch
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* *DFFHQx4* *DFFL*}

# clock tree
set repair_corners {SS FF}
set clock_wire_layer M5
# No skew on purpose, so that repair keeps the tree and the partitions' taps stay balanced against it
set clock_max_skew 0
# the tree builder's own choice of buffers, unless a list is given
set clock_tree_buffers {}
set hold_margin 10
# Setup and hold slack that the routed ECO aims to keep. Hold padding sized on the global
# routes can leave a link input short of setup once routed, and a setup margin lets the ECO take
# some of it out again (the grade's settings give the case).
set eco_setup_margin 10
set eco_hold_margin [expr {$hold_margin / 2.0}]
# how much earlier than the constraints the ECO holds the chain inputs in shift, in ps
set eco_scan_input_early 0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_hold_margin 3

# core clock trunk and partition branches
set clock_mux u_clock_reset.u_test_mux.u_mux
set management_mux u_clock_reset.u_mgmt_mux.u_mux
set mux_functional_input A1
set mux_test_input B1
set management_delay_limit 40
# The management test path aims this much later than the core registers' mean in scan, for
# what routing takes off its delay cells against the core trees; none at 850 MHz, whose routed
# tops passed with the aim alone.
set management_route_bias 0.0
set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_step 90.0
set spine_cell $trunk_cell
set tap_cell BUFx12f_ASAP7_75t_R
# Weak cells ahead of a tap came out up to 50 ps later routed than estimated, so they are left out.
set tap_sizes {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set spine_delay_cell BUFx4_ASAP7_75t_R
set delay_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# The taps are trimmed on late arrivals, which carry the constraints' 5% derate, against the
# partition's insertion without it. That leaves the partitions' registers about 10 ps after
# the top's, which the link inputs, the tightest group, keep as setup slack.
set late_derate 1.0
# Routed, each delay cell ahead of a tap came out about 14 ps later than the estimate that the
# tap is trimmed on (three routed tops), so a tap aims that much early for each.
set delay_cell_route_bias 14.0
set spine_step 60.0
# height of the spine above the partitions' top edge
set spine_rise 5.86
set spine_delay_step 40.0
set root_delay_cell BUFx4_ASAP7_75t_R
set root_delay_step 20.0
set root_delay_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set spine_delay_limit 20
# partition insertion delay at SS, the mean of the slow view's shortest and longest clock tree paths
set partition_insertion 220.0

# scan
# Synchronizer first stages stay out of the chains. The reset synchronizers have asynchronous
# resets, which no scan flop of the kit has, so they are never swapped.
set scan_chains 8
set scan_flops {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}
set scan_inverter INVx2_ASAP7_75t_R
set scan_lockup DLLx1_ASAP7_75t_R
set scan_exclude {*.sync_stage*}
set scan_band 8.1

# A speed grade's own settings, where GRADE names one, over those above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
