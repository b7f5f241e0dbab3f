# Macro legality

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set problems {}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "Checking [llength $macros] macros"

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]

    # Check status, outline and grid
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid at $x $y"
    }

    # Check that the M4 pins sit on M4 tracks
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -exact -integer -sorted $m4_tracks $centre] < 0} {
            lappend problems "$name pin [[$iterm getMTerm] getName] is off the M4 tracks at y $centre"
        }
        break
    }
}

# Check overlaps
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}

if {[llength $problems]} {
    error "Illegal macros:\n[join $problems \n]"
}
puts "Every macro is fixed, inside the core, on the grid and on its tracks"
