# Clock balance and slew repair after global routing

# Balance the clock leaves again on the routed clock wires
set ::balance_parasitics global_routing
set ::balance_stage route
source [file join $::env(FLOW_DIR) clock_balance.tcl]

# Repair slew and capacitance with global route parasitics. Margins of 10% left 32 pins
# over the slew limit after extraction in route-2, the worst 15% over (368 ps against
# 320 ps), so the margins now cover 25% on slew and 20% on capacitance.
# Wires are also cut at 80 um whatever their estimate, because the repair measures a wire by
# its Steiner tree while the bank read data leave through the channel of their SRAM pair,
# open only to the north, and route round the row. In route-14 a 120 um cut left a BUFx6f
# 108 um from its four multiplexer inputs over 186 um of routed wire, 382.5 ps at SS
# extracted. With 80 um (route-16 and route-17, 3,810 buffers in 2,727 nets against 1,716
# in 1,361) the worst such pin read 277 to 292 ps at global route, against 322 ps.
estimate_parasitics -global_routing
set snapshot [placement_snapshot]
puts "Before repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 80 -verbose
puts "After repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Legalise the new and resized cells alone, and route their nets
global_route -start_incremental
legalise_changed $snapshot "Slew repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
