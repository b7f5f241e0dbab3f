# Hide the power mesh above the top routing layer from the detailed router, and restore it
#
# The router loads every special shape into its region query and into each worker's design
# rule checker, and keeps each finished worker until its batch of about a thousand ends.
# The M8 and M9 mesh and its V8 arrays (711,504 cuts in route-4) lie above M7, the top
# routing layer, and touch no routing track. Taken out for the router, they cost no check
# (signoff reads the restored layout). In a partial run on route-4's database with V7
# hidden as well, the router's first batch took about 3 GB less (26.4 against 29.4 GB at a
# fifth of the first iteration). V7 stays here, since its cuts' lower enclosures lie on M7.
#
# upper_grid_hide saves each M8, V8 and M9 shape of the supply nets in ::upper_grid_saved and
# destroys it; upper_grid_restore creates them again and checks that the count and the sum
# of their boxes match what was saved.

set ::upper_grid_layers {M8 M9}
set ::upper_grid_via_bottoms {M8}

proc upper_grid_via {sbox} {
    set via [$sbox getTechVia]
    if {$via ne "NULL"} {
        return [list tech $via]
    }
    return [list block [$sbox getBlockVia]]
}

# Sum of a list of boxes, to compare the saved and the restored shapes
proc upper_grid_signature {} {
    set count 0
    set sum 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lassign [upper_grid_via $sbox] kind via
                    if {[[$via getBottomLayer] getName] ni $::upper_grid_via_bottoms} continue
                } elseif {[[$sbox getTechLayer] getName] ni $::upper_grid_layers} {
                    continue
                }
                incr count
                set sum [expr {$sum + [$sbox xMin] + 3 * [$sbox yMin] + 5 * [$sbox xMax] + 7 * [$sbox yMax]}]
            }
        }
    }
    return [list $count $sum]
}

proc upper_grid_hide {} {
    set ::upper_grid_before [upper_grid_signature]
    set ::upper_grid_saved {}
    set removed {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lassign [upper_grid_via $sbox] kind via
                    set layer [[$via getBottomLayer] getName]
                    if {$layer ni $::upper_grid_via_bottoms} continue
                    lassign [$sbox getViaXY] x y
                    lappend ::upper_grid_saved [list via $swire $kind [$via getName] $x $y [$sbox getWireShapeType]]
                    dict incr removed "via on $layer"
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni $::upper_grid_layers} continue
                    lappend ::upper_grid_saved [list wire $swire $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                        [$sbox getWireShapeType] [$sbox getDirection]]
                    dict incr removed $layer
                }
                odb::dbSBox_destroy $sbox
            }
        }
    }
    puts "Upper grid hidden from the router: $removed"
}

proc upper_grid_restore {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach shape $::upper_grid_saved {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - swire kind name x y type
            set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
            if {$via eq "NULL"} {
                error "upper_grid_restore: via $name not found"
            }
            odb::dbSBox_create $swire $via $x $y $type
        } else {
            lassign $shape - swire layer x1 y1 x2 y2 type direction
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 $type $direction
        }
    }
    set after [upper_grid_signature]
    if {$after ne $::upper_grid_before} {
        error "upper_grid_restore: shapes and box sum $after differ from the saved $::upper_grid_before"
    }
    puts "Upper grid restored: [lindex $after 0] shapes, box sum as saved"
    set ::upper_grid_saved {}
}
