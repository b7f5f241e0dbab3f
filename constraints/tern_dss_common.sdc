# Tern-DSS shared constraints

source /opt/signoff/sdc.tcl

# Drive every input, load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Gray pointer limits, read by the Gray pointer report
set gray_skew_limit_ps 150
set gray_delay_limit_ps 900

# Find the first synchroniser stages
set write_pointer_first [get_pins {*u_write_pointer_sync.stage_q?0?*/D}]
set read_pointer_first [get_pins {*u_read_pointer_sync.stage_q?0?*/D}]

# Crossings are bounded, never cut: no clock groups and no false setup paths between clocks.
# Each bound is 900 ps, the Gray pointers' limit from source flop to first synchroniser.

# Bound the Gray write pointers from the lane clocks to the core synchronisers
set_max_delay $gray_delay_limit_ps -ignore_clock_latency -from [get_clocks lane_clk*] -to $write_pointer_first
# Leave their hold to the synchronisers, whose first stage may go metastable
set_false_path -hold -from [get_clocks lane_clk*] -to $write_pointer_first

# Bound the Gray read pointers from the core clock to the lane synchronisers
set_max_delay $gray_delay_limit_ps -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_first
# Leave their hold to the synchronisers, whose first stage may go metastable
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_first

# Reset pins, each counted from its own clock so that its bound below has a start
set reset_ports [get_ports {lane_rst_n[*] core_rst_n hresetn}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
foreach lane {0 1 2 3} {
    set_input_delay 0 -clock lane_clk$lane [get_ports "lane_rst_n\[$lane\]"]
}

# Bound the resets, which are asynchronous at the pins and enter two-flop synchronisers
set_max_delay 900 -ignore_clock_latency -from $reset_ports
# Leave the reset pins' hold to the synchronisers
set_false_path -hold -from $reset_ports

# Other crossings between clocks
set clock_pairs {core_clk hclk hclk core_clk}
foreach lane {0 1 2 3} {
    lappend clock_pairs core_clk lane_clk$lane lane_clk$lane core_clk hclk lane_clk$lane lane_clk$lane hclk
}

foreach {source destination} $clock_pairs {
    # Bound the handshakes, synchronisers and held words between these asynchronous clocks
    set_max_delay 900 -ignore_clock_latency -from [get_clocks $source] -to [get_clocks $destination]
    # Leave their hold to the synchronisers and the handshakes that qualify the held words
    set_false_path -hold -from [get_clocks $source] -to [get_clocks $destination]
}

# Mean arrival of a lane clock at its registers, the latest over the loaded corners
proc lane_tree_latency {clock} {
    set corners [lsort -unique [dict keys [lindex [::clock_arrival::measure $clock] 2]]]
    set latest 0.0
    foreach corner $corners {
        set latest [expr {max($latest, [mean_clock_arrival $clock $corner])}]
    }
    return $latest
}
