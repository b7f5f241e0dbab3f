# Tern-DSS scan shift mode

# Every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 10000 [get_ports "lane_clk\[$lane\]"]
}
create_clock -name hclk -period 10000 [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable on, because this mode shifts the chains
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, because shifting bypasses the reset synchronisers
set_case_analysis 1 [get_ports test_mode]

source constraints/tern_dss_common.sdc

# Every port at half the shift period
set half 5000

# Interlaken lanes, launched at the lane clock pin as in the functional mode
foreach lane {0 1 2 3} {
    set clock lane_clk$lane
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $half [get_ports "lane${lane}_data\[*\]"]
    set_input_delay {*}$outside -min [expr {-[lane_tree_latency $clock]}] [get_ports "lane${lane}_data\[*\]"]
}

# Framer egress and upstream burst bus
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {eg0_ready eg1_ready upbus_in[*]}]
set core_outputs [get_ports {eg0_data[*] eg0_keep[*] eg0_first eg0_last eg0_valid eg1_data[*] eg1_keep[*] eg1_first eg1_last eg1_valid upbus_out[*]}]
set_input_delay {*}$outside -max $half $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $half $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$outside -max $half $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max $half $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan chains, each on its own clock
set chain_clocks {core_clk core_clk core_clk core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable and test mode, held by case analysis above
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $half [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
