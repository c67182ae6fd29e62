# Synthesis of one level

# usage: gatesyn tools/synth.tcl LEVEL FILE_LIST SDC OUT_DIR MACRO_LIBS BLACK_BOXES ASYNC_INPUTS
lassign $argv level file_list sdc_file out_dir macro_libs black_boxes async_inputs
puts "synth: $level from $file_list, constraints $sdc_file"

set_thread_count 4

# slow corner, three thresholds; RVT first gives the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# macros last
foreach lib $macro_libs {
  read_liberty $lib
}

# Bar flops without a scan twin, so that the scan swap finds one for every register.
# Scan flops, latches and clock gates come only from the RTL's wrappers or the scan step.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *DFFL* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# sources, one file a line
set channel [open $file_list]
set sources [split [string trim [read $channel]] \n]
close $channel
foreach module $black_boxes {
  read_rtl -blackbox $module
}
read_rtl -top $level -ignore_assertions {*}$sources

# Keep every register of the RTL under its own name and polarity, so that sign-off pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# gatesyn does not follow case analysis through gates, so it times the reset pins through
# the test-mode bypass of their synchronizers into every register and output, where the
# asynchronous bound cannot hold. Sign-off's timer cuts that bypass in functional mode, and
# layout times the resets by the committed constraints, so synthesis leaves them untimed.
foreach port $async_inputs {
  set_false_path -from [get_ports $port]
}

file mkdir $out_dir
puts "synth: building $level"
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
