# Clock layer probe

# Route a tree step's database globally with the clock tree's own nets on CLOCK_LAYERS
# (for example M6-M7, or none for the default), then print the core leaf arrivals and the
# clock_tap_4_0 branch on global-route parasitics. Run it with the flow's run target:
#   CLOCK_LAYERS=M6-M7 make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/clock_layer_probe.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set layers $::env(CLOCK_LAYERS)
puts "Clock layers: $layers"
if {$layers ne "none"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $layers
}
global_route -congestion_iterations 30 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/clock_procs.tcl
set means [leaf_arrivals core_clk]
set ranked [lsort -real -stride 2 -index 1 $means]
set count [dict size $means]
puts [format "core_clk: %d leaf nets, earliest %.1f ps, median %.1f ps, 98th %.1f ps, latest %.1f ps" $count \
  [lindex $ranked 1] [lindex $ranked [expr {2 * ($count / 2) + 1}]] \
  [lindex $ranked [expr {2 * int(0.98 * ($count - 1)) + 1}]] [lindex $ranked end]]
foreach {net mean} [lrange $ranked end-9 end] { puts [format "  late leaf %-40s %.1f ps" [$net getName] $mean] }
report_checks -path_delay min -to [get_pins {g_port[0].u_fragment_engine.g_queue[2].slot_q[115]$_DFF_P_/CLK}] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 -unconstrained
foreach name {clock_centre_net clock_quadrant_1_0_net clock_tap_4_0_net clock_gate_split_430_net} {
  set layers_used [dict create]
  foreach g [[[ord::get_db_block] findNet $name] getGuides] { dict incr layers_used [[$g getLayer] getName] }
  puts "$name guides: $layers_used"
}
