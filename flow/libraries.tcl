# Kit libraries

set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# cells in three thresholds
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# A stage names its corners before it reads the libraries; the slow one alone serves by default.
# With several corners, each library goes to its own.
if {![info exists corners]} {
  set corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  set liberty_files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*.lib*]] 0]
    }
  }

  # Read the cells first, since the first library sets the time unit.
  set corner_libs $macro_libs
  if {[info exists corner_macro_libs]} {
    set corner_libs [dict get $corner_macro_libs $library_corner]
  }
  foreach lib [concat $liberty_files $corner_libs] {
    read_liberty {*}$corner_option $lib
  }
}
set_dont_use $dont_use_cells
