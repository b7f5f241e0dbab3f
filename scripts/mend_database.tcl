# Mend a database written before two flow fixes, and write it, its DEF and its netlist
# again. Geometry is not touched.
#
# Names: give every signal net that carries the name of an instance a name of its own. In SPEF a net and an instance of one name
# share an index name, and the reader then takes the net's nodes for pins of the instance,
# so sign-off counts the net without parasitics. The lane input delay stages of route-5
# were named so (their nets now get a suffix in flow/lane_input_delay.tcl); this script
# mends a database written before that change.
#
# Supply pins: tie every cell's open supply pins to VDD and VSS. The lane input delay stages
# are dont_touch, which global_connect skips, and sign-off found their 3,672 supply pins on
# no net (route-5); flow/lane_input_delay.tcl now ties them as it creates the stages.
#   RENAME_DB   database to read and write again
#   RENAME_DEF  DEF to write (optional)
#   RENAME_V    Verilog netlist to write (optional)

read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL"} {
        error "cannot rename $name: $new exists"
    }
    $net rename $new
    incr renamed
}
set left 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { incr left }
}
puts "Renamed $renamed nets that carried an instance's name; $left left"
if {$left} { error "$left nets still carry an instance's name" }

proc unconnected_supply_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}
set open_before [unconnected_supply_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} continue
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    $inst setDoNotTouch $untouchable
}
set open_after [unconnected_supply_pins]
puts "Supply pins on no net: $open_before before, $open_after after"
if {$open_after} { error "$open_after supply pins are still on no net" }
write_db $::env(RENAME_DB)
if {[info exists ::env(RENAME_DEF)]} { write_def $::env(RENAME_DEF) }
if {[info exists ::env(RENAME_V)]} { write_verilog $::env(RENAME_V) }
