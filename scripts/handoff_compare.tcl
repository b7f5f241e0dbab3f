# Port slack comparison for the hand-off checks

# Port slacks of a table written by the hand-off scripts: port -> {direction setup hold}
proc read_port_slacks {path} {
    set slacks [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} continue
        lassign [split $line \t] port direction setup hold
        dict set slacks $port [list $direction $setup $hold]
    }
    close $file
    if {![dict size $slacks]} {
        error "$path holds no port"
    }
    return $slacks
}

# Port slacks of the session, with clock ports marked as such. An input that drives no
# pin has no check, and the timer gives it the input delay as its slacks, so it is
# recorded without slacks.
proc session_port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            dict set slacks $name {clock - -}
            continue
        }
        set net [get_nets -quiet $name]
        if {[get_property $port direction] eq "input" && $net ne "" && ![llength [get_pins -quiet -of_objects $net]]} {
            dict set slacks $name {input - -}
            continue
        }
        # Record an input held by case analysis without slacks too. Its slack properties
        # still come from the input delay (-829 ps of setup on scan_en in route-5's
        # functional mode), although no path starts there.
        if {[get_property $port direction] eq "input" && $net ne ""} {
            set load [lindex [get_pins -quiet -of_objects $net] 0]
            if {[sta::pin_sim_logic_value $load] in {0 1}} {
                dict set slacks $name {input case case}
                continue
            }
        }
        dict set slacks $name [list [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

# Compare each port's setup and hold slack with a reference run and print one row per
# bus. A port that the reference constrains must be constrained here, and no slack may be
# better than the reference's by more than the tolerance, or worse either with both_ways
# set. Returns the number of failures.
proc compare_port_slacks {reference current tolerance {both_ways 0}} {
    set failures 0
    set rows [dict create]
    dict for {port values} $reference {
        if {![dict exists $current $port]} {
            puts "FAIL  $port is missing"
            incr failures
            continue
        }
        if {[lindex [dict get $current $port] 0] eq "clock"} continue
        set bus [regsub {\[\d+\]$} $port {}]
        foreach check {setup hold} index {1 2} {
            set was [lindex $values $index]
            set now [lindex [dict get $current $port] $index]
            if {![string is double -strict $was] || $was eq "INF"} continue
            if {![string is double -strict $now] || $now eq "INF"} {
                puts "FAIL  $port has no $check check"
                incr failures
                continue
            }
            set difference [expr {$now - $was}]
            if {$difference > $tolerance || ($both_ways && $difference < -$tolerance)} {
                puts [format "FAIL  %s %s slack %.1f ps against %.1f ps" $port $check $now $was]
                incr failures
            }
            set key [list $bus $check]
            if {![dict exists $rows $key]} {
                dict set rows $key [list 0 $was $now $difference $difference]
            }
            lassign [dict get $rows $key] count worst_was worst_now low high
            dict set rows $key [list [incr count] [expr {min($worst_was, $was)}] [expr {min($worst_now, $now)}] \
                [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
        }
    }
    puts [format "%-18s %-5s %5s %10s %10s %17s" bus check ports reference this "difference range"]
    foreach key [lsort [dict keys $rows]] {
        lassign [dict get $rows $key] count worst_was worst_now low high
        puts [format "%-18s %-5s %5d %10.1f %10.1f %8.1f to %6.1f" {*}$key $count $worst_was $worst_now $low $high]
    }
    return $failures
}
