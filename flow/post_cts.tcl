# Timing repair after the clock tree

# Rename the tree's cells and nets that took a bus port's name, such as
# clkbuf_leaf_1_lane_clk[2]_regs. The parasitics files read the brackets as a bus bit, and
# those nets then lose their parasitics.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^(clkbuf|clknet|delaybuf|clkload)_.*\[} $name]} {
        $object rename [string map {\\ "" [ _ ] _} $name]
        incr renamed
    }
}
puts "Renamed $renamed clock tree cells and nets"

# Balance the core clock's leaves, then legalise the padding buffers
source [file join $::env(FLOW_DIR) balance_clock.tcl]
detailed_placement

# Read the constraints again with the tree built, so that port budgets count from the
# tree's mean arrival. Clocks go first, or the old delays would stay beside the new ones.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup for a bounded number of moves
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Repair hold at both corners with at most 10,000 new buffers, about eight percent of the
# cells. Hold repair takes no bound on its moves. After the tree it placed about 500
# buffers a minute, and it then stalled on the lane word inputs, whose hold the flow sees
# against the slow corner's tree latency at both corners. The repair stops with an error
# (RSZ-0060) at the bound and keeps the buffers it placed, so the error is caught.
set hold_buffer_percent 8
if {[catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
    puts "Hold repair stopped: $message"
}

# Repair the shift paths' hold with scan enable held on, as in the shift mode
set_case_analysis 1 [get_ports scan_en]
if {[catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
    puts "Shift hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
