# Top repair scope

# Free the scan enable, which both modes hold by case analysis, so that repair sees the slew on its tree
unset_case_analysis [get_ports scan_en]

# Time scan shift beside the functional mode, so that every repair sees both
# Shift clocks the management and core registers on ref_clk through two trees that part at the
# port, which the functional constraints do not time. A hold repair in shift alone pads paths
# past their functional bounds, the crossings among them.
proc add_scan_mode {} {
  set_mode scan
  foreach corner_name $::corners {
    set liberty_files {}
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib*]] 0]
      }
    }
    define_scene scan_$corner_name -mode scan -liberty [concat $liberty_files [dict get $::corner_macro_libs $corner_name]]
  }
  read_sdc $::env(SCAN_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
  puts "repair_scope: scan shift timed beside the functional mode at [join $::corners {, }]"
}

# Take the router's own settings, which tools/ keeps, where the make include names them
set hold_repair_options {}
proc quiet_noise_cures {} {}
proc aim_at_crosstalk {} {}
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

# Repair hold with the kit's delay cells too
# The platform's dont_use pattern for weak cells bars them, and plain buffers give a third of
# their delay for the same area.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::hold_cells]
}
