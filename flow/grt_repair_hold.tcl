# Hold repair and route repeaters after global routing

# Load the snapshot and legalisation procedures
source [file join $::env(FLOW_DIR) clock_procs.tcl]

# Repair hold at both corners with a bound that follows the count of endpoints that the
# repair works on: six buffers an endpoint under the hold margin, at least 0.2% and at most
# 2% of the instances. Route-13 counted its bound from the endpoints under zero slack (209
# of the 3,853 under the margin), spent its 1,255 buffers and left 9 endpoints failing at
# -12.9 ps. Hold repair takes no bound on its moves. It stops with an error (RSZ-0060) at
# the bound and keeps the buffers it placed, so the error is caught.
# SRAM inputs get 10 ps more margin than the rest, by a hold uncertainty of 18 ps on the
# SRAM clock pins in place of the clock's 8 ps, removed again after the repair. In route-19,
# 26 SRAM inputs were inside the 15 ps margin after the repair, and 23 of them failed at
# sign-off by up to 5.6 ps (bank 0's wd_in[99]: +14.6 ps at global route, -5.6 ps at FF),
# while no other endpoint failed. The bound is 3%, because route-19 spent its 2% with 2,820
# endpoints under the margin and the guard adds about 450 SRAM inputs to them.
estimate_parasitics -global_routing
set snapshot [placement_snapshot]
set instances [llength [[ord::get_db_block] getInsts]]
set sram_clock_pins [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 $sram_clock_pins
set failing [sta::endpoint_violation_count min]
sta::with_output_to_variable margin_report {
    report_checks -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000000 \
        -endpoint_path_count 1 -format end
}
set under_margin [regexp -all -line {\((VIOLATED|MET)\)$} $margin_report]
if {$under_margin < $failing} {
    error "Hold repair: $under_margin endpoints counted under the margin, fewer than the $failing failing"
}
set hold_buffer_percent [expr {min(3.0, max(0.2, 600.0 * $under_margin / $instances))}]
puts [format "Hold repair: %d endpoints fail hold, %d under the %s ps margin, bound %.2f%% of %d instances" \
    $failing $under_margin $::env(HOLD_SLACK_MARGIN) $hold_buffer_percent $instances]
if {$failing && [catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
    puts "Hold repair stopped: $message"
}
puts [format "Hold repair: added %d cells, %d endpoints still fail hold" \
    [expr {[llength [[ord::get_db_block] getInsts]] - $instances}] [sta::endpoint_violation_count min]]
unset_clock_uncertainty -hold $sram_clock_pins
puts [format "Hold repair: worst hold slack %.1f ps without the SRAM guard" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalise the hold buffers alone and route the changed nets
global_route -start_incremental
legalise_changed $snapshot "Hold repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Put a repeater at the middle of every long detour whose loads read over 75% of their
# slew limit. Detailed routing added 18% to such a pin in route-14 (322 to 382 ps). On
# route-16's database, globally routed afresh, seven nets of 96 to 185 um of route went from
# 240 to 266 ps at their loads to 30 to 45 ps, with setup and hold unchanged.
source [file join $::env(FLOW_DIR) route_repeaters.tcl]
estimate_parasitics -global_routing
set snapshot [placement_snapshot]
insert_route_repeaters 0.75 200 BUFx6f_ASAP7_75t_L 20
global_route -start_incremental
legalise_changed $snapshot "Route repeaters"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repeaters.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Write the global-route parasitics, so that the clock report can judge the tree at this
# stage. write_spef needs extraction, so the estimator writes them (one file a corner).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
