# Pin placement by edge

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set sram [[ord::get_db] findMaster fakeram_256x128]
set row_top [expr {$core_bottom + [$sram getHeight] / double($units)}]

# Edge span in microns
proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Keep a bus together and in bit order
proc keep_in_order {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names]
}

# Lanes on the west edge, lane 0 at the south, each beside its regfile pair
set quarter [expr {$height / 4}]
foreach lane {0 1 2 3} {
    set bottom [expr {$lane * $quarter}]
    set lane_pins [get_ports "lane${lane}_data\[*\] lane_clk\[$lane\] lane_rst_n\[$lane\]"]
    set_io_pin_constraint -region [span left [expr {$bottom + 2}] [expr {$bottom + $quarter - 2}]] -pin_names $lane_pins
    keep_in_order "lane${lane}_data\[*\]"
}

# Framer egress on the east edge above the macro row, port 0 below port 1
set middle [expr {($row_top + $height) / 2}]
set_io_pin_constraint -region [span right [expr {$row_top + 2}] [expr {$middle - 1}]] -pin_names [get_ports eg0_*]
set_io_pin_constraint -region [span right [expr {$middle + 1}] [expr {$height - 2}]] -pin_names [get_ports eg1_*]
keep_in_order "eg0_data\[*\]"
keep_in_order "eg1_data\[*\]"

# Upstream bus straight across, in on the south and out on the north
set bus_left [expr {0.55 * $width}]
set bus_right [expr {$width - 2}]
set_io_pin_constraint -region [span bottom $bus_left $bus_right] -pin_names [get_ports {upbus_in[*]}]
set_io_pin_constraint -region [span top $bus_left $bus_right] -pin_names [get_ports {upbus_out[*]}]
keep_in_order {upbus_in[*]}
keep_in_order {upbus_out[*]}

# Core clock and reset at the north centre
set_io_pin_constraint -region [span top [expr {0.47 * $width}] [expr {0.53 * $width}]] -pin_names [get_ports {core_clk core_rst_n}]

# AHB-Lite on the north edge, west of centre
set ahb_pins [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hresp hrdata[*]}]
set_io_pin_constraint -region [span top [expr {0.15 * $width}] [expr {0.45 * $width}]] -pin_names $ahb_pins

# Test pins in the north-west part
set test_pins [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [span top 2 [expr {0.13 * $width}]] -pin_names $test_pins
