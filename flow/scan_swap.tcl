# Scan flop swap

source [file join $::env(FLOW_DIR) procs.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Replace every plain flop by its scan twin. swapMaster refuses masters with more pins, so
# each flop is rebuilt under its own name. SI takes the flop's own output until the chains
# are stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            lappend others "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Stop on any register that has no scan twin
if {[llength $others]} {
    error "[llength $others] registers have no scan twin:\n[join $others \n]"
}

# Read the constraints again. Exceptions that named the old flops have lost those pins, and
# a bound left with only its clock would cover every path from that clock.
delete_clock [all_clocks]
read_sdc $::env(FLOW_SDC_FILE)
