# Core clock tap nets at TT

# Read the TT cell and SRAM views
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "/opt/orfs/flow/platforms/asap7/lib/NLDM"}]
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
    read_liberty $lib_dir/$memory.lib
}

# Read the database and its constraints (TAP_DB, TAP_SDC)
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Take the parasitics from TAP_SPEF when given. Otherwise estimate every clock wire on
# M4, the tap nets' layer at global route with the most capacitance per micron.
source /opt/orfs/flow/platforms/asap7/setRC.tcl
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    read_spef $::env(TAP_SPEF)
    puts "Parasitics from $::env(TAP_SPEF)"
} else {
    set_wire_rc -clock -layer M4
    estimate_parasitics -placement
    puts "Parasitics estimated from placement, clock wires on M4"
}
set_propagated_clock [all_clocks]

# List the tap drivers whose nets the SPEF leaves without parasitics
set unannotated {}
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach {match tap} [regexp -all -inline {(clock_tap_[0-9_]+)/Y} $annotation] {
        lappend unannotated $tap
    }
}

# Measure each tap net: loads, span, pin capacitance and the slowest load pin
set limit 60.0
set span_limit 50.0
set cap_limit 24.05
set failures 0
set worst_slew 0.0
set worst_span 0.0
set worst_loads 0
set pads 0
set taps 0
puts [format "%-16s %5s %9s %9s %9s  %s" tap loads "span um" "pins fF" "slew ps" "slowest load"]
set tap_names {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_[0-9_]+$} [$inst getName]]} {
        lappend tap_names [$inst getName]
    }
}
foreach name [lsort -dictionary $tap_names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    incr taps
    set xs {}
    set ys {}
    set loads 0
    set pin_cap 0.0
    set slowest ""
    set slowest_slew 0.0
    set untimed 0
    set tap_pads 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} continue
        incr loads
        set load_name [[$iterm getInst] getName]
        if {[string match *_pad_* $load_name]} {
            incr pads
            incr tap_pads
        }
        set pin [get_pins "$load_name/[[$iterm getMTerm] getName]"]
        set lib_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {$lib_pin ne ""} {
            set pin_cap [expr {$pin_cap + [get_property $lib_pin capacitance]}]
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            incr untimed
        } elseif {$slew > $slowest_slew} {
            set slowest_slew $slew
            set slowest $load_name
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    # Judge the bounds that the tree step sets too, which hold without parasitics, so that
    # a SPEF of an older layout cannot pass a tap that has since moved
    set problems {}
    if {$slowest_slew > $limit} {
        lappend problems "slew"
    }
    if {$untimed} {
        lappend problems "$untimed loads without a slew"
    }
    if {$span > $span_limit} {
        lappend problems "span"
    }
    if {$pin_cap > $cap_limit} {
        lappend problems "pin capacitance"
    }
    if {$tap_pads} {
        lappend problems "$tap_pads pads"
    }
    if {$name in $unannotated} {
        lappend problems "no parasitics"
    }
    set result ""
    if {[llength $problems]} {
        set result "FAIL ([join $problems {, }])"
        incr failures
    }
    puts [format "%-16s %5d %9.1f %9.1f %9.1f  %s %s" [$inst getName] $loads $span $pin_cap $slowest_slew $slowest $result]
    set worst_slew [expr {max($worst_slew, $slowest_slew)}]
    set worst_span [expr {max($worst_span, $span)}]
    set worst_loads [expr {max($worst_loads, $loads)}]
}

puts [format "%d tap nets: at most %d loads, %.1f um of half perimeter and %.1f ps of slew at a load; %d balancing pads on them" \
    $taps $worst_loads $worst_span $worst_slew $pads]
if {!$taps} {
    error "No core clock tap found"
}
if {$failures} {
    error "$failures tap nets fail: a load over $limit ps of slew at TT or without a slew, a span over $span_limit um, pins over $cap_limit fF, a balancing pad, or no parasitics"
}
puts "Every tap net reaches its loads within $limit ps of slew at TT, within $span_limit um and $cap_limit fF, with no pad"
