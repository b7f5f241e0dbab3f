# Clock skew and insertion by domain

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)

set block [ord::get_db_block]
set corner $::env(CORNERS)
puts "Corner $corner, database $::env(CLOCK_DB)"

# Domains and the specification's limits in ps; hclk has no insertion limit
set skew_limit 80.0
set insertion_limits [dict create core_clk 350.0 lane_clk0 350.0 lane_clk1 350.0 lane_clk2 350.0 lane_clk3 350.0 hclk {}]

# Hang one flop on its clock pin straight when asked, to show that the report catches it
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "root_sink"} {
    set victim [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ SDF*" [all_registers -clock core_clk -cells]] 0]]
    set clock_pin [$victim findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm core_clk] getNet]
    puts "Deliberate fault: [$victim getName] clocked straight from the core_clk pin"
}

# Parasitics: extracted when given, else estimated from placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Collect the clock pins of each domain: flops, then SRAM clock pins
set sinks [dict create]
foreach clock [dict keys $insertion_limits] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    dict set sinks $clock $pins
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach clock [get_property $pin clocks] {
            if {[lsearch -exact [dict get $sinks [get_name $clock]] $pin] < 0} {
                dict lappend sinks [get_name $clock] $pin
            }
        }
    }
}

# Measure each domain. Earliest, latest and skew use the arrivals midway between early and
# late; insertion is the latest late arrival.
set failures 0
puts [format "%-10s %7s %9s %9s %9s %9s %9s  %s" clock sinks earliest latest skew insertion limits result]
dict for {clock pins} $sinks {
    if {![llength $pins]} {
        puts "FAIL  $clock reaches no clock pin"
        incr failures
        continue
    }
    set lowest ""
    set highest ""
    set insertion 0.0
    set worst_pin ""
    set best_pin ""
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts "FAIL  [get_full_name $pin] has no clock arrival"
            incr failures
            continue
        }
        set middle [expr {($late + $early) / 2.0}]
        if {$lowest eq "" || $middle < $lowest} {
            set lowest $middle
            set best_pin [get_full_name $pin]
        }
        if {$highest eq "" || $middle > $highest} {
            set highest $middle
            set worst_pin [get_full_name $pin]
        }
        set insertion [expr {max($insertion, $late)}]
    }
    if {$lowest eq ""} continue
    set skew [expr {$highest - $lowest}]
    set limit [dict get $insertion_limits $clock]
    set ok [expr {$skew <= $skew_limit && ($limit eq "" || $insertion <= $limit)}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %9s  %s" $clock [llength $pins] $lowest $highest $skew $insertion \
        [format "%.0f/%s" $skew_limit [expr {$limit eq "" ? "-" : [format %.0f $limit]}]] [expr {$ok ? "pass" : "FAIL"}]]
    puts "           earliest at $best_pin, latest at $worst_pin"
}

if {$failures} {
    error "$failures clock domains miss their skew or insertion limit at $corner"
}
puts "Every domain meets its skew and insertion limits at $corner"
