# Give every signal net that carries the name of an instance a name of its own, and write
# the database, its DEF and its netlist again. In SPEF a net and an instance of one name
# share an index name, and the reader then takes the net's nodes for pins of the instance,
# so sign-off counts the net without parasitics. The lane input delay stages of route-5
# were named so (their nets now get a suffix in flow/lane_input_delay.tcl); this script
# mends a database written before that change. Geometry is not touched.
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
write_db $::env(RENAME_DB)
if {[info exists ::env(RENAME_DEF)]} { write_def $::env(RENAME_DEF) }
if {[info exists ::env(RENAME_V)]} { write_verilog $::env(RENAME_V) }
