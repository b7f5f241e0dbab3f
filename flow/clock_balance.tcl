# Clock leaf balancing

# Pad the early leaves of every clock toward a target taken from the late end of the
# leaf arrivals. Padding toward the single latest leaf (cts-3) raised the whole core tree
# by 130 ps to one outlier. The tree step balances on the placement estimate, so that its
# hold repair sees a balanced tree, and global route balances again on its own wires
# (balance_parasitics set to global_routing).
source [file join $::env(FLOW_DIR) clock_procs.tcl]

# Take the latest leaf as the target below 50 leaves, where the percentile is one of the
# latest few (review D4)
set target_percentile 0.98
set balance_window 50.0
set pad_rounds 6
set long_pad BUFx4_ASAP7_75t_L
set short_pad BUFx2_ASAP7_75t_SL

# On the routed layout the extracted parasitics stay, and the pads' short new nets are
# timed without wire until the ECO routes them
proc estimate_balance_parasitics {} {
    if {$::balance_parasitics ne "routed"} {
        estimate_parasitics -$::balance_parasitics
    }
}
estimate_balance_parasitics
set_propagated_clock [all_clocks]

foreach balance_clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
    set target ""
    set pad_count 0
    for {set round 0} {$round < $pad_rounds} {incr round} {
        set means [leaf_arrivals $balance_clock]
        set ranked [lsort -real -stride 2 -index 1 $means]
        set count [dict size $means]

        # Fix the target in the first round and show the late end
        if {$target eq "" && $count < 50} {
            set target [lindex $ranked end]
        } elseif {$target eq ""} {
            set target [lindex $ranked [expr {2 * int($target_percentile * ($count - 1)) + 1}]]
        }
        if {$round == 0} {
            puts [format "%s: %d leaf nets, earliest %.1f ps, median %.1f ps, latest %.1f ps, target %.1f ps" \
                $balance_clock $count [lindex $ranked 1] [lindex $ranked [expr {2 * ($count / 2) + 1}]] \
                [lindex $ranked end] $target]
            foreach {net mean} [lrange $ranked end-9 end] {
                puts [format "  late leaf %-40s %.1f ps" [$net getName] $mean]
            }
        }

        # Gap of every leaf below the window, then pad a whole branch once all its leaves
        # lie below, and single leaves otherwise
        set gaps [dict create]
        dict for {net mean} $means {
            if {$mean < $target - $balance_window} {
                dict set gaps $net [expr {$target - $balance_window / 2 - $mean}]
            }
        }
        lassign [pad_plan $means $gaps] branch_pads leaf_pads

        # Stop once no leaf needs a pad, before the legalisation and incremental route of a
        # round, which took about a minute for each clock at 146,000 instances
        if {![llength $branch_pads] && ![llength $leaf_pads]} {
            puts [format "%s round %d: leaves from %.1f to %.1f ps, %d below %.1f ps, no pads" \
                $balance_clock $round [lindex $ranked 1] [lindex $ranked end] [dict size $gaps] \
                [expr {$target - $balance_window}]]
            break
        }
        set snapshot [placement_snapshot]
        if {$::balance_parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        set padded 0
        foreach {pins gap} [concat $branch_pads $leaf_pads] {
            set master [expr {$gap > 35.0 ? $long_pad : $short_pad}]
            pad_pins $pins $master "clock_${::balance_stage}_pad_${balance_clock}_$pad_count"
            incr pad_count
            incr padded
        }
        if {$::balance_parasitics eq "placement"} {
            detailed_placement
        } else {
            legalise_changed $snapshot "$balance_clock round $round"
        }
        if {$::balance_parasitics eq "global_routing"} {
            global_route -end_incremental
        }
        estimate_balance_parasitics
        puts [format "%s round %d: leaves from %.1f to %.1f ps, %d below %.1f ps, %d branch and %d leaf pads" \
            $balance_clock $round [lindex $ranked 1] [lindex $ranked end] [dict size $gaps] \
            [expr {$target - $balance_window}] [expr {[llength $branch_pads] / 2}] [expr {[llength $leaf_pads] / 2}]]
        if {!$padded} break
    }
    set arrivals [dict values [leaf_arrivals $balance_clock]]
    puts [format "%s: %d pads, leaves now from %.1f to %.1f ps against a target of %.1f ps" $balance_clock \
        $pad_count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
