# Tern-DSS flow procedures

# Scan twin of a kit flop: DFFHQNx1 becomes SDFHx1, same drive and Vt
proc scan_twin {master_name} {
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
        return ""
    }
    return "SDF${edge}x${drive}_$flavour"
}

# Stop on a constraint that matches nothing or an endpoint that no constraint reaches
proc check_constraints {sdc_file} {
    # Read the constraints again and keep their messages
    puts "Checking the constraints in $sdc_file"
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraint names match nothing:\n[join $unmatched \n]"
    }

    # Look for unconstrained endpoints, missing delays and loops
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    set report [string trim [utl::teeStringEnd]]
    if {$report ne ""} {
        error "check_setup is not clean:\n$report"
    }
    puts "Constraints match the design and reach every endpoint"
}
