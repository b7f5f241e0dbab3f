# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count from the
# tree's mean arrival. Clocks go first, or the old delays would stay beside the new ones.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup for a bounded number of moves. This RTL misses the core clock by about a
# third of a period, which no sizing closes, and an unbounded repair runs for hours.
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Repair hold at both corners
repair_timing_helper -hold

# Repair the shift paths' hold with scan enable held on, as in the shift mode
set_case_analysis 1 [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
