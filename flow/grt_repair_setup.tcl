# Setup repair after global routing

# Load the snapshot and legalisation procedures
source [file join $::env(FLOW_DIR) clock_procs.tcl]

# Repair setup with a margin for detailed routing, which cost route-11 22 ps (-72.6 ps at
# global route, -95.0 ps extracted). Threshold voltage swaps go first, since they keep
# every cell in place; route-11's routed ECO took -95.0 ps to -29.6 ps by swaps alone, and
# its full repair then met setup with 15 resized cells and one clone.
# The margin is 50 ps: route-14's paths within 60 ps lost 14.7 ps at the median between
# global route and sign-off, and up to 46 ps where bank read data reach the packet buffer's
# engines, which a 30 ps margin never reached.
estimate_parasitics -global_routing
set snapshot [placement_snapshot]
puts [format "Before setup repair: WNS %.1f ps, %d endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -setup_margin 50 -max_passes 20
repair_timing -setup -setup_margin 50 -skip_last_gasp -max_iterations 200
puts [format "After setup repair: WNS %.1f ps, %d endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]

# Legalise the new and resized cells alone, and route their nets
global_route -start_incremental
legalise_changed $snapshot "Setup repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
