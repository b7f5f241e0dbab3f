# Routed timing and electrical ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Pin the thread count, because detailed routing repeats only at a fixed count
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set_thread_count $eco_threads
puts "Routed ECO on $eco_threads threads"

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef

# Extract the routed parasitics and read them for each corner, so that hold at the fast
# corner sees its own annotation
proc annotate_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Timing and electrical figures
proc eco_figures {label} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew, %d capacitance violations" \
        $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins of every signal net, to find the nets that the repair changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Find the router's shorts before the repair, so that their nets are routed again with it
source [file join $::env(FLOW_DIR) route_shorts.tcl]
lassign [route_short_nets "Before the ECO" $::env(REPORTS_DIR)/5_2_eco_shorts_before.rpt] shorts_before short_nets

annotate_routed $eco_spef
eco_figures "Routed"
set pins_before [net_pins]
set instances_before [llength [$block getInsts]]
source [file join $::env(FLOW_DIR) clock_procs.tcl]
set eco_snapshot [placement_snapshot]

# Repair with the routed parasitics. New nets take the global route estimate until they
# are routed, which the resizer reports as EST-0027.
global_route -start_incremental

# Balance the clock leaves once more, on the extracted wires. The incremental routes after
# the balancing at global route moved tap nets again, and in route-5 a gate copy's leaf
# under clock_tap_4_0 read 260 ps against a floor of 282 ps, 141 ps short of setup.
set ::balance_parasitics routed
set ::balance_stage eco
source [file join $::env(FLOW_DIR) clock_balance.tcl]
eco_figures "After clock balancing"

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -setup -max_iterations 100
set hold_failures [sta::endpoint_violation_count min]
if {$hold_failures} {
    set hold_buffer_percent [expr {min(1.0, max(0.1, 600.0 * $hold_failures / $instances_before))}]
    if {[catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
        puts "Hold repair stopped: $message"
    }
}
# Legalise the new and resized cells alone, so that routed cells keep their wires
legalise_changed $eco_snapshot "ECO"
check_placement -verbose

# Remove the wires of every net whose pins changed, moved or were resized
set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO added [expr {[llength [$block getInsts]] - $instances_before}] cells and changed $changed nets"

# Remove the wires of the nets in a short, so that they are routed afresh
proc reroute_nets {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
reroute_nets $short_nets
puts "Rerouting [llength $short_nets] nets of the router's shorts: [join $short_nets { }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets
source $::env(FLOW_DIR)/upper_grid.tcl
upper_grid_hide
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Route with retries. Detailed routing can stop with DRT-1231 on a pin that the ECO did not
# touch (scan enable pins of u_tracker.frame_cells[104] and g_engine[1].second_q[96] in
# route-7's first ECO, whose pins all had preferred access points before routing), so the
# wires of the nets named there are removed and routing runs again from where it stopped.
proc eco_detailed_route {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error "ECO detailed routing failed: $message"
        }
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO detailed routing failed at $pin, which is on no net"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "Attempt $attempt: rerouting [[$iterm getNet] getName] for $pin"
        }
    }
    if {$failed} {
        error "ECO detailed routing still fails after five attempts: $message"
    }
}
eco_detailed_route $route_args
upper_grid_restore

# Stop on markers that the router leaves. After a resume from DRT-1231 its later iterations
# can sit idle with markers standing (6,423 in eco-1, whose layout then failed DRC by
# thousands), and the short check below sees shorts only.
proc route_markers {report} {
    if {![file exists $report]} {
        error "The router wrote no marker report ($report)"
    }
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}
set markers [route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
if {$markers} {
    error "ECO detailed routing ends with $markers markers, see 5_2_eco_drc.rpt"
}

# Check the new wiring for shorts, and route the nets of any that are left once more
for {set round 1} {1} {incr round} {
    lassign [route_short_nets "After ECO routing round $round" $::env(REPORTS_DIR)/5_2_eco_shorts.rpt] shorts short_nets
    if {$shorts == 0} break
    if {$round == 3 || ![llength $short_nets]} {
        error "The ECO leaves $shorts shorts (nets: [join $short_nets { }]), see 5_2_eco_shorts.rpt"
    }
    reroute_nets $short_nets
    upper_grid_hide
    eco_detailed_route $route_args
    upper_grid_restore
    set markers [route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
    if {$markers} {
        error "ECO detailed routing ends with $markers markers in round $round, see 5_2_eco_drc.rpt"
    }
}

annotate_routed $eco_spef
eco_figures "After ECO"

# Check the reroute as the flow's routing step does
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    error "The ECO left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
