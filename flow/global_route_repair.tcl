# Repair after global routing, one step a process

# Load the globally routed design afresh for each step. The router keeps a set of every
# routing cell that a route has used, and each incremental route after a repair move walks
# that set several times over. The set grows with every step, so each step starts in a
# process of its own, where the set holds only what that step routes again while the edge
# usage of the loaded routes still counts. On one snapshot the hold repair placed 93
# buffers a minute after a full route in the same process and 496 after a fresh load.
set step $::env(GRT_REPAIR_STEP)
set input [dict get {design 5_1_grt_unrepaired setup 5_1_grt_design hold 5_1_grt_setup} $step]
set output [dict get {design 5_1_grt_design setup 5_1_grt_setup hold 5_1_grt_repaired} $step]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc

# Set up as the global route step does
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

# Report the starting slack, which also builds the timing graph that the repairs query
report_worst_slack -max
report_worst_slack -min

source [file join $::env(FLOW_DIR) grt_repair_$step.tcl]

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
