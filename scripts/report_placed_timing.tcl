# Placed timing by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
estimate_parasitics -placement

# Unit of a pin: its first two levels of hierarchy
proc unit_of {name} {
    set parts [split [string map {"\\" ""} $name] .]
    if {[llength $parts] < 2} {
        return "(port)"
    }
    if {[string match u_* [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return [join [lrange $parts 0 1] .]
}

# Worst slack of every clock at the slow corner
puts "Worst setup slack at the slow corner, in ps"
foreach clock {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        puts [format "  %-10s %9.1f" $clock [get_property [lindex $ends 0] slack]]
    }
}
puts [format "  TNS %.1f ps, hold WNS %.1f ps at the fast corner" [total_negative_slack -max] [worst_slack -min]]

# Failing core clock endpoints, counted by the units at both ends
set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set by_unit [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    set from [unit_of [get_full_name [get_property $end startpoint]]]
    set to [unit_of [get_full_name [get_property $end endpoint]]]
    set key "$from -> $to"
    if {![dict exists $by_unit $key]} {
        dict set by_unit $key [list 0 $slack]
    }
    lassign [dict get $by_unit $key] count worst
    dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts "Failing core_clk endpoints by unit: [llength $ends] in all"
set rows {}
dict for {key value} $by_unit {
    lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
    puts [format "  %-70s %6d %9.1f" {*}$row]
}

# Worst paths in full
puts "Worst core_clk paths"
foreach end [lrange $ends 0 9] {
    puts [format "  %9.1f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -corner slow -to [get_clocks core_clk] -format full_clock_expanded -fields {fanout cap slew}
