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

# Balance the leaves on the placement estimate before any hold repair
set ::balance_parasitics placement
set ::balance_stage tree
source [file join $::env(FLOW_DIR) clock_balance.tcl]
estimate_parasitics -placement

# Delay the lane word inputs by their tree latency before any repair sees them
source [file join $::env(FLOW_DIR) lane_input_delay.tcl]

# Repair slew and capacitance, and cut long wires, on the placement estimate, with the
# margins and the 80 um cut of the repair at global route. Here the cut measures each net
# by its Steiner tree, and at global route along its route, so that repair still cuts the
# nets that detour, but each repeater there costs an incremental route.
estimate_parasitics -placement
log_cmd repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 80 -verbose

# Repair setup for a bounded number of moves
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Repair hold at both corners with a bound that follows the count of endpoints under the
# hold margin: six buffers an endpoint, at least 0.5% and at most 10% of the instances. The
# repair stops with an error (RSZ-0060) at the bound and keeps the buffers it placed, so the
# error is caught. Hold repair on global-route parasitics waits for an incremental route
# after every buffer, so the bulk of the buffers go in here, where each costs far less.
proc repair_hold_bounded {label} {
    set instances [llength [[ord::get_db_block] getInsts]]
    set failing [sta::endpoint_violation_count min]
    sta::with_output_to_variable margin_report {
        report_checks -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000000 \
            -endpoint_path_count 1 -format end
    }
    set under_margin [regexp -all -line {\((VIOLATED|MET)\)$} $margin_report]
    set percent [expr {min(10.0, max(0.5, 600.0 * $under_margin / $instances))}]
    puts [format "%s: %d endpoints fail hold, %d under the %s ps margin, bound %.2f%% of %d instances" \
        $label $failing $under_margin $::env(HOLD_SLACK_MARGIN) $percent $instances]
    if {$under_margin} {
        if {[catch {repair_timing_helper -hold -max_buffer_percent $percent} message]} {
            puts "$label stopped: $message"
        }
    }
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
    puts [format "%s: added %d cells, %d endpoints still fail hold, worst %.1f ps" $label $added \
        [sta::endpoint_violation_count min] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Give the SRAM inputs the guard that global route gives them, 18 ps of hold uncertainty on
# the SRAM clock pins in place of the clock's 8 ps
set sram_clock_pins [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 $sram_clock_pins
repair_hold_bounded "Hold repair"
unset_clock_uncertainty -hold $sram_clock_pins

# Repair the shift paths' hold with scan enable held on, as in the shift mode
set_case_analysis 1 [get_ports scan_en]
repair_hold_bounded "Shift hold repair"
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
