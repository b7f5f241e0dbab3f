# Clock tree preparation

# Estimate clock wires on M5, whose resistance is far below the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would otherwise put them on a
# tree of their own, clocked well before the registers; they are hung on the register tree
# once it stands.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "Took [llength $::sram_clocks] SRAM clock pins off the tree"
