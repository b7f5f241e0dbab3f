# Core clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set group_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set small_gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set large_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set memory_master [$db findMaster BUFx16f_ASAP7_75t_SL]
source [file join $::env(FLOW_DIR) clock_procs.tcl]

# Micron and database unit conversions
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a clock buffer at a point in database units, driving a new clock net
proc clock_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    if {$input_net ne ""} {
        [$buffer findITerm A] connect $input_net
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Split a list of sinks in halves along the longer side of their box until each part
# holds at most size sinks
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set points {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend points [list $sink $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $size] [split_sinks [lrange $sorted $half end] $size]]
}

# Hang the sinks on leaf buffers below a net, at most size sinks a leaf and within a square
# of leaf_span. An ungated leaf of route-4 ran over 63 x 97 um with 120 ps of slew (review D6).
proc build_leaves {net sinks size} {
    set count 0
    set groups {}
    foreach group [split_sinks $sinks $size] {
        lappend groups {*}[split_spread $group $::leaf_span]
    }
    foreach group $groups {
        lassign [centroid $group] x y
        set leaf [clock_buffer $::leaf_master "clock_leaf_$::leaf_count" $x $y $net]
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach sink $group {
            $sink disconnect
            $sink connect $leaf_net
        }
        incr ::leaf_count
        incr count
    }
    return $count
}

# Collect the core clock's sinks by kind
set root_net [[$block findBTerm core_clk] getNet]
set gates {}
set memories {}
set flops {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend memories $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend flops $iterm
    }
}
puts "core_clk: [llength $flops] ungated registers, [llength $gates] clock gates, [llength $memories] SRAM clock pins"

# Span the taps over the registers, gated ones included, without the outermost two
# percent on each side. A few flops in the SRAM channels would otherwise stretch the grid
# over the macro row.
set xs {}
set ys {}
set registers $flops
foreach gate $gates {
    if {[[$gate findITerm GCLK] getNet] eq "NULL"} continue
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
}
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set cut [expr {[llength $xs] / 50}]
set left [lindex $xs $cut]
set right [lindex $xs end-$cut]
set bottom [lindex $ys $cut]
set top [lindex $ys end-$cut]
puts [format "Taps span x %.1f to %.1f um, y %.1f to %.1f um" [to_um $left] [to_um $right] [to_um $bottom] [to_um $top]]

# Root buffer at the clock pin, driving a trunk to one buffer at the centre of the span
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_top [[$block getCoreArea] yMax]
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set centre_x [expr {$left + $width / 2}]
set centre_y [expr {$bottom + $height / 2}]
foreach sink [concat $flops $memories] {
    $sink disconnect
}
foreach gate $gates {
    [$gate findITerm CLK] disconnect
}
set root [clock_buffer $trunk_master clock_root [$pin_box xMin] [expr {$core_top - [to_dbu 2.0]}] $root_net]
set centre [clock_buffer $trunk_master clock_centre $centre_x $centre_y [[$root findITerm Y] getNet]]
set trunk_nets [list [[$root findITerm Y] getNet] [[$centre findITerm Y] getNet]]

# Four quadrant buffers below the centre, each driving a grid of taps in its quadrant.
# Every register is then five cells from the root: centre, quadrant, tap, clock gate or
# group buffer, and leaf.
set tap_columns 8
set tap_rows 4
set column_width [expr {$width / double($tap_columns)}]
set row_height [expr {$height / double($tap_rows)}]
set taps {}
for {set qx 0} {$qx < 2} {incr qx} {
    for {set qy 0} {$qy < 2} {incr qy} {
        set quadrant [clock_buffer $trunk_master "clock_quadrant_${qx}_$qy" \
            [expr {$left + ($qx + 0.5) * $width / 2}] [expr {$bottom + ($qy + 0.5) * $height / 2}] \
            [[$centre findITerm Y] getNet]]
        set quadrant_net [[$quadrant findITerm Y] getNet]
        lappend trunk_nets $quadrant_net
        for {set column [expr {$qx * $tap_columns / 2}]} {$column < ($qx + 1) * $tap_columns / 2} {incr column} {
            for {set row [expr {$qy * $tap_rows / 2}]} {$row < ($qy + 1) * $tap_rows / 2} {incr row} {
                lappend taps [clock_buffer $trunk_master "clock_tap_${column}_$row" \
                    [expr {$left + ($column + 0.5) * $column_width}] [expr {$bottom + ($row + 0.5) * $row_height}] \
                    $quadrant_net]
            }
        }
    }
}
puts "Placed root, centre, 4 quadrant buffers and [llength $taps] taps"

# Split sinks in halves along the longer side of their box until each part fits in a
# square of span
proc split_spread {sinks span} {
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set points {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend points [list $sink $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set box_width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set box_height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($box_width, $box_height) <= $span} {
        return [list $sinks]
    }
    set axis [expr {$box_width >= $box_height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_spread [lrange $sorted 0 $half-1] $span] [split_spread [lrange $sorted $half end] $span]]
}

# Give every clock gate leaves of at most leaf_size registers and an SLVT gate, the
# strongest one above four leaves. The LVT ICGx4 drove its leaves with 134 ps of slew.
# A gate whose registers spread over more than gate_span is copied once for each cluster,
# with the same enable, so that no leaf runs far. In cts-3 the placer had spread some
# gates' registers over 100 um, and those long leaves set the latest arrivals.
set leaf_size 24
set ::leaf_span [to_dbu 25.0]
set gate_span [to_dbu 30.0]
set ::leaf_count 0
set ::leaf_master $leaf_master
set tap_loads {}
set split_count 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set gated_sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated_sinks $iterm
        }
    }
    if {![llength $gated_sinks]} {
        $gate swapMaster $small_gate_master
        lappend tap_loads [$gate findITerm CLK]
        continue
    }
    set clusters [split_spread $gated_sinks $gate_span]
    foreach cluster $clusters {
        if {$cluster eq [lindex $clusters 0]} {
            set cluster_gate $gate
            set cluster_net $gated
        } else {
            set cluster_gate [odb::dbInst_create $block [$gate getMaster] "clock_gate_split_$split_count"]
            foreach pin {ENA SE} {
                [$cluster_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set cluster_net [odb::dbNet_create $block "clock_gate_split_${split_count}_net"]
            $cluster_net setSigType CLOCK
            [$cluster_gate findITerm GCLK] connect $cluster_net
            foreach sink $cluster {
                $sink disconnect
                $sink connect $cluster_net
            }
            incr split_count
        }
        lassign [centroid $cluster] x y
        $cluster_gate setLocation $x $y
        $cluster_gate setPlacementStatus PLACED
        set leaves [build_leaves $cluster_net $cluster $leaf_size]
        $cluster_gate swapMaster [expr {$leaves > 4 ? $large_gate_master : $small_gate_master}]
        lappend tap_loads [$cluster_gate findITerm CLK]
    }
}
puts "Split clock gates into $split_count more copies, [llength $tap_loads] gates in all"

# Put the ungated registers behind group buffers of about a clock gate's size, so that
# they pass as many cells as the gated ones
set group_size 96
set group_count 0
foreach group [split_sinks $flops $group_size] {
    lassign [centroid $group] x y
    set driver [clock_buffer $group_master "clock_group_$group_count" $x $y ""]
    build_leaves [[$driver findITerm Y] getNet] $group $leaf_size
    lappend tap_loads [$driver findITerm A]
    incr group_count
}
puts "Placed $group_count group buffers and $::leaf_count leaf buffers"

# Drive each SRAM clock pin from a buffer beside it. The pins lie at the far end of the
# SRAM channels, and a lane register file's read clock on a tap net saw 527 ps of slew.
set memory_count 0
set memory_loads {}
foreach iterm $memories {
    set box [$iterm getBBox]
    set buffer [clock_buffer $memory_master "clock_memory_$memory_count" [$box xMin] [$box yMin] ""]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend memory_loads [$buffer findITerm A]
    incr memory_count
}

# Hang the SRAM buffers on memory taps of their own, one for each group of buffers within
# memory_span, and hang the memory taps on the register taps like the clock gates. On a
# register tap (route-5) an SRAM buffer lay up to 85 um south of the tap's gates at the far
# end of its channel, and that leg made the tap net long and its leaves late (review D2).
# The south row's clock pins face the core's edge at the far end of channels 84 um deep:
# their memory tap stands at the channel's mouth and drives the channel, so that the
# register tap net stays above the row. An SRAM then passes as many cells as a register:
# root, centre, quadrant, tap, memory tap and SRAM buffer. Driven from the quadrant nets
# instead (route-6), the memory taps' legs slowed every tap of two quadrants, and the
# core leaves arrived 45 to 60 ps later at global route.
set memory_span [to_dbu 25.0]
set memory_taps 0
set core_bottom [[$block getCoreArea] yMin]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach group [split_spread $memory_loads $memory_span] {
    lassign [centroid $group] x y
    if {$y - $core_bottom < [to_dbu 10.0]} {
        set mouth $y
        foreach box $macros {
            if {abs(([$box xMin] + [$box xMax]) / 2 - $x) < [to_dbu 20.0] && [$box yMin] <= $y} {
                set mouth [expr {max($mouth, [$box yMax] + [to_dbu 2.0])}]
            }
        }
        set y $mouth
    }
    set memory_tap [clock_buffer $memory_master "clock_memory_tap_$memory_taps" $x $y ""]
    foreach load $group {
        $load connect [[$memory_tap findITerm Y] getNet]
    }
    lappend tap_loads [$memory_tap findITerm A]
    puts [format "Memory tap %d at (%.1f, %.1f) um: %d SRAM clock buffers" $memory_taps \
        [to_um $x] [to_um $y] [llength $group]]
    incr memory_taps
}

# Hang the clock gates, group buffers and memory taps on the nearest tap that still has
# room, among the taps up to 25 um further than the nearest. A tap takes at most half as
# much again as its share of the input capacitance.
set total 0.0
set capacitance [dict create]
foreach iterm $tap_loads {
    set lib_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set pin_cap [expr {$lib_pin eq "" ? 2.0 : [get_property $lib_pin capacitance]}]
    dict set capacitance $iterm $pin_cap
    set total [expr {$total + $pin_cap}]
}
set room [expr {1.5 * $total / [llength $taps]}]
set reach [to_dbu 25.0]
set tap_cap [dict create]
set tap_count [dict create]
foreach tap $taps {
    dict set tap_cap $tap 0.0
    dict set tap_count $tap 0
}
foreach iterm $tap_loads {
    lassign [[$iterm getInst] getLocation] x y
    set ranked {}
    foreach tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        lappend ranked [list $tap [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set chosen [lindex $ranked 0 0]
    set nearest [lindex $ranked 0 1]
    foreach candidate $ranked {
        lassign $candidate tap distance
        if {$distance > $nearest + $reach} break
        if {[dict get $tap_cap $tap] + [dict get $capacitance $iterm] <= $room} {
            set chosen $tap
            break
        }
    }
    $iterm connect [[$chosen findITerm Y] getNet]
    dict set tap_cap $chosen [expr {[dict get $tap_cap $chosen] + [dict get $capacitance $iterm]}]
    dict incr tap_count $chosen
}

# Remove taps over empty ground
foreach tap $taps {
    if {[dict get $tap_count $tap] == 0} {
        set output [[$tap findITerm Y] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $output
        dict unset tap_count $tap
    }
}
puts "[dict size $tap_count] taps carry loads: [lsort -integer [dict values $tap_count]], at most [format %.1f $room] fF of pins each"

# Route the root, centre and quadrant nets at double spacing, to keep their coupling low.
# Their width stays the layer's minimum: the deck forbids a width that is an even integer
# multiple of the minimum (M4.W.3 to M7.W.3), and sign-off found 47 such markers, and 10
# bends on M5, on these nets of route-5, routed at double width. Double width on M4 and M5
# had also broken the router's rectangle-only rule (87 violations left in route-5).
set widths {}
set spacing {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] [to_um [$layer getWidth]]
    lappend spacing [$layer getName] [to_um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder builds only the other clocks' trees
set clock_nets {}
foreach port {hclk lane_clk[0] lane_clk[1] lane_clk[2] lane_clk[3]} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
