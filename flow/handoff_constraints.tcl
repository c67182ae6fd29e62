# Hand-off constraints of one mode

source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the mode's constraints against the built tree
# The port budgets then take a register at the mean clock arrival as their reference pin, and
# the written file holds that pin and the delays as numbers.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

set constraints $handoff/${design}_$mode.sdc
write_sdc $constraints
puts "handoff: wrote $constraints"
