# Before detailed routing: take the mesh above the top routing layer out of the router's
# view (flow/upper_grid.tcl); flow/post_detail_route.tcl puts it back
source $::env(FLOW_DIR)/upper_grid.tcl
upper_grid_hide

# No non-default rule may route a width that is an even integer multiple of the layer's
# minimum: the deck forbids it (M4.W.3 to M7.W.3, 47 markers on the double-width trunk nets
# of route-5). A rule written before that was known is narrowed to the minimum here, and
# each change is printed.
foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set minimum [$layer getWidth]
        set width [$layer_rule getWidth]
        if {$width != $minimum && $width % $minimum == 0 && ($width / $minimum) % 2 == 0} {
            $layer_rule setWidth $minimum
            puts "Rule [$rule getName]: [$layer getName] width $width narrowed to $minimum database units (even multiple of the minimum)"
        }
    }
}
