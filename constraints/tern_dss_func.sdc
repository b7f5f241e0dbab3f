# Tern-DSS functional mode

# Core clock, 6 x 155.52 MHz
create_clock -name core_clk -period 1071.67 [get_ports core_clk]
set_clock_uncertainty -setup 32.15 [get_clocks core_clk]

# Lane clocks, 384.8 MHz plus 100 ppm
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 2598.4 [get_ports "lane_clk\[$lane\]"]
}
set_clock_uncertainty -setup 77.95 [get_clocks lane_clk*]

# AHB clock, 400 MHz
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable off, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, because the functional mode never bypasses the reset synchronisers
set_case_analysis 0 [get_ports test_mode]

source constraints/tern_dss_common.sdc

# Interlaken lanes
# The PHY launches each word on the lane clock at the pin, ahead of the block's tree. The
# earliest launch is therefore moved back by the tree's mean latency, so hold is repaired
# against the propagated tree; the latest launch keeps the full budget after the mean.
foreach lane {0 1 2 3} {
    set clock lane_clk$lane
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 1170 [get_ports "lane${lane}_data\[*\]"]
    set_input_delay {*}$outside -min [expr {-[lane_tree_latency $clock]}] [get_ports "lane${lane}_data\[*\]"]
}

# Framer egress
set outside [at_mean_arrival core_clk]
set egress_outputs [get_ports {eg0_data[*] eg0_keep[*] eg0_first eg0_last eg0_valid eg1_data[*] eg1_keep[*] eg1_first eg1_last eg1_valid}]
set_output_delay {*}$outside -max 535 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 590 [get_ports {eg0_ready eg1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {eg0_ready eg1_ready}]

# Upstream burst bus
set_input_delay {*}$outside -max 430 [get_ports {upbus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {upbus_in[*]}]
set_output_delay {*}$outside -max 430 [get_ports {upbus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upbus_out[*]}]

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan chains, each on its own clock at half the period
set chain_clocks {core_clk core_clk core_clk core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8} {
    set outside [at_mean_arrival $clock]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable and test mode, held by case analysis above
set outside [at_mean_arrival core_clk]
set half [expr {[get_property [get_clocks core_clk] period] / 2}]
set_input_delay {*}$outside -max $half [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
