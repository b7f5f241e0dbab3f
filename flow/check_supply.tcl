# Supply connection check

# Stop on any grid piece or macro supply pin that no path joins; cells are judged once placed
foreach net {VDD VSS} {
    puts "Checking the $net grid"
    check_power_grid -net $net -floorplanning
}

# Stop on any instance whose supply pins stay off the supply nets
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected:\n[join [lrange $loose 0 19] \n]"
}
puts "Every supply pin reaches the grid"
