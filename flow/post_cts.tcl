# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the root net of a clock net, through the tree's buffers
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Find the leaf nets of the register tree: flop clock pins driven straight from a tree buffer
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict set leaves [$net getName] [$inst getLocation]
        }
    }
}

# Hang each SRAM clock pin on the nearest leaf net of its own clock
set roots [dict create]
dict for {leaf location} $leaves {
    dict set roots $leaf [clock_root [$block findNet $leaf]]
}
foreach entry $::sram_clocks {
    lassign $entry name pin root
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {leaf location} $leaves {
        if {[dict get $roots $leaf] ne $root} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "No leaf of $root reaches $name/$pin"
    }
    [$inst findITerm $pin] connect [$block findNet $best]
    puts "$name/$pin on $best"
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper

# Repair the shift paths' hold with scan enable held on, as in the shift mode
set_case_analysis 1 [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
