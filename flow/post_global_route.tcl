# Repair after global routing

# Repair slew and capacitance with global route parasitics, with a margin for extraction
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Legalise the new buffers and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair hold at both corners with at most about 700 new buffers, half a percent of the
# cells. Hold repair takes no bound on its moves, and with global route parasitics it
# placed about 80 buffers a minute. It stops with an error (RSZ-0060) at the bound and
# keeps the buffers it placed, so the error is caught.
set hold_buffer_percent 0.5
estimate_parasitics -global_routing
if {[catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
    puts "Hold repair stopped: $message"
}

# Setup is left to the repair after the tree. Here -max_iterations did not bound it (300
# moves against a bound of 100), and the worst slack grew from -419 to -436 ps.

# Legalise again and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
