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


# Route clock nets on M4 and above
# The tree is sized on M5's resistance (set_wire_rc -clock -layer M5), but global route put
# the clock gates' and leaves' nets on M2 and M3 at twice that resistance: in route-6 an
# ICGx5 gate copy under clock_tap_4_0 drove its two leaves 28 um away with 86.7 ps of slew,
# and their registers came out 110 ps after the median leaf.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
