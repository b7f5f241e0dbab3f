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

