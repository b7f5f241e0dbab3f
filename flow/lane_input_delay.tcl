# Lane input delay chains

# The PHY launches each lane word at the lane clock pin, and the block captures it after
# its own lane tree, so every lane data input needs data delay of about that latency.
# Chains of HB4xp67 hold buffers give it, one chain per input, right after its port buffer.
# The platform's dont-use list bars the xp67 cells from the resizer because their drive is
# weak. Here each drives one short net to the next stage, at twice the delay of a BUFx2 per
# area, so the chains are made by odb with the master named and marked dont_touch, to keep
# later repairs from sizing them up or removing them.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$delay_master eq "NULL"} {
    error "HB4xp67_ASAP7_75t_L is not in the loaded libraries"
}

# Hold slack wanted at the fast corner, and the delay of one stage there, in ps. The target
# lies above the hold repair margin, so the later repairs leave the lane inputs alone, and
# covers the wire and tree growth up to extraction.
set lane_hold_target 30
set stage_delay 35
set stage_limit 12

# Worst hold or setup slack from each lane input at a corner, in ps, from one search. A
# path from a port with a reference pin starts at that pin, so each path is matched to the
# lane input that it passes.
proc lane_slacks {ports corner delay} {
    set names [dict create]
    foreach port $ports {
        dict set names [get_full_name $port] 1
    }
    set slacks [dict create]
    foreach end [find_timing_paths -from $ports -path_delay $delay -corner $corner \
                     -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$end slack]]
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {![dict exists $names $name]} continue
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
            break
        }
    }
    foreach name [dict keys $names] {
        if {![dict exists $slacks $name]} {
            error "no [expr {$delay eq "min" ? "hold" : "setup"}] path from $name at $corner"
        }
    }
    return $slacks
}

# Find the net after each port buffer, where the chain goes
set ports [get_ports {lane0_data[*] lane1_data[*] lane2_data[*] lane3_data[*]}]
set chain_nets [dict create]
foreach port $ports {
    set name [get_full_name $port]
    set port_net [[$block findBTerm $name] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "$name drives [llength $loads] pins, not a single port buffer"
    }
    set port_buffer [[lindex $loads 0] getInst]
    dict set chain_nets $name [list [[$port_buffer findITerm Y] getNet] $port_buffer]
}
puts "Found [dict size $chain_nets] lane data inputs"

# Insert one delay stage after the port buffer, ahead of the stages already there
proc add_stage {port_name net port_buffer master index} {
    set block [ord::get_db_block]
    set base "lane_delay_[regsub -all {[^A-Za-z0-9]+} $port_name _]$index"
    set stage [odb::dbInst_create $block $master $base]
    # The net takes a name of its own: a net named as its driver made the extractor's
    # SPEF ambiguous, and sign-off found 1,814 of these nets without parasitics (route-5)
    set output [odb::dbNet_create $block "${base}_net"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    # The stages are dont_touch, which global_connect skips, so their supply pins are tied
    # here: sign-off found them on no net in route-5
    foreach iterm [$stage getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    $stage setLocation {*}[$port_buffer getLocation]
    $stage setPlacementStatus PLACED
    return $stage
}

# Add stages until every input has the target hold slack at the fast corner. Each pass
# reads every slack before it edits, so that timing updates once a pass.
set stages [dict create]
set delay_stages {}
for {set pass 1} {$pass <= $stage_limit} {incr pass} {
    estimate_parasitics -placement
    set slacks [lane_slacks $ports fast min]
    set short 0
    dict for {name slack} $slacks {
        if {$slack >= $lane_hold_target} continue
        incr short
        lassign [dict get $chain_nets $name] net port_buffer
        set count [expr {max(1, int(ceil(($lane_hold_target - $slack) / $stage_delay)))}]
        for {set step 0} {$step < $count} {incr step} {
            set index [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
            lappend delay_stages [add_stage $name $net $port_buffer $delay_master $index]
            dict set stages $name [expr {$index + 1}]
        }
    }
    puts [format "Pass %d: worst lane input hold slack %.1f ps at the fast corner, %d inputs short of %d ps" \
        $pass [tcl::mathfunc::min {*}[dict values $slacks]] $short $lane_hold_target]
    if {!$short} break
}
if {$short} {
    error "$short lane inputs still short of $lane_hold_target ps of hold slack after $stage_limit passes"
}
foreach stage $delay_stages {
    $stage setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Report hold at both corners and setup at the slow corner, lane by lane
set hold_fast [lane_slacks $ports fast min]
set hold_slow [lane_slacks $ports slow min]
set setup_slow [lane_slacks $ports slow max]
set added 0
set setup_failures 0
foreach lane {0 1 2 3} {
    set counts {}
    set worst {1e9 1e9 1e9}
    foreach port [get_ports "lane${lane}_data\[*\]"] {
        set name [get_full_name $port]
        set count [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
        lappend counts $count
        incr added $count
        set slacks [list [dict get $hold_fast $name] [dict get $hold_slow $name] [dict get $setup_slow $name]]
        set worst [lmap old $worst new $slacks {expr {min($old, $new)}}]
        if {[lindex $slacks 2] < 0} {
            incr setup_failures
        }
    }
    puts [format "Lane %d: %d to %d stages, hold slack %.1f ps fast and %.1f ps slow, setup slack %.1f ps slow" \
        $lane [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] {*}$worst]
}
puts "Added $added lane delay stages"
if {$setup_failures} {
    error "$setup_failures lane inputs fail setup at the slow corner after the delay chains"
}
