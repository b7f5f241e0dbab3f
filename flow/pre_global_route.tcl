# Test signal buffering

# Buffer scan enable and test mode, which reach every scan flop and reset synchroniser.
# The functional constraints hold both by case analysis, so every earlier repair leaves the
# nets alone, and scan enable alone carries about 19,000 loads.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose

# Route the clock tree's own nets on M6 and M7
# The trunk and tap nets run about 100 um from one BUFx24 each. On M4 and M5 the centre's
# net reached clock_quadrant_1_0 with 148 ps of slew and the quadrant's net reached
# clock_tap_4_0 with 179 ps (route-7). With these nets on M6 and M7, a probe of route-7's
# tree read the core leaves at 246.6 to 362.2 ps (98th percentile 315.6 ps) against 277.0
# to 517.9 ps (372.3 ps) with the default layers. The router keeps nets that reach
# registers, the leaves, on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
