# Macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set channel $::env(SRAM_CHANNEL_WIDTH)

# Find macros by master and instance name, in name order
proc find_macros_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        puts "Warning: no $master matches $pattern"
    }
    return [lsort -dictionary $found]
}

# Size of a master in microns
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# Keep the placer out of a channel, leaving it to buffers
proc add_soft_blockage {left bottom right top} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($bottom * $units)}] [expr {round($right * $units)}] [expr {round($top * $units)}]]
    $blockage setSoft
}

# Facing pair: west member R180 and east member MX, so that both face the channel
# with read data at its north end
proc place_pair {west east left bottom width height channel} {
    if {$west ne ""} {
        place_macro -macro_name $west -location [list $left $bottom] -orientation R180
    }
    if {$east ne ""} {
        place_macro -macro_name $east -location [list [expr {$left + $width + $channel}] $bottom] -orientation MX
    }

    # Cover the channel and its mouth
    add_soft_blockage [expr {$left + $width}] $bottom [expr {$left + $width + $channel}] [expr {$bottom + $height + 2}]
}

# Buffer banks 0 to 7 west to east, then the two contexts
set row {}
foreach bank {0 1 2 3 4 5 6 7} {
    lappend row [lindex [find_macros_named fakeram_256x128 "*u_bank$bank.*"] 0]
}
set contexts [find_macros_named fakeram_256x128 "*u_context.*"]
lappend row [lindex $contexts 0] [lindex $contexts 1]

# Stand the row on the south edge, flush with the east edge
lassign [master_size fakeram_256x128] sram_width sram_height
set pair_width [expr {2 * $sram_width + $channel}]
set row_left [expr {$core_right - 5 * $pair_width}]
puts [format "Macro row from x %.2f, lane strip %.2f um" $row_left [expr {$row_left - $core_left}]]
foreach {west east} $row pair {0 1 2 3 4} {
    place_pair $west $east [expr {$row_left + $pair * $pair_width}] $core_bottom $sram_width $sram_height $channel
}

# Stand the 256x32 pairs on the row, each over the joint of two bank pairs, clear of every channel mouth
lassign [master_size fakeram7_256x32] table_width table_height
set table_channel 6.0
set table_bottom [expr {$core_bottom + $sram_height + 3.0}]
set link [find_macros_named fakeram7_256x32 "*u_link_ram.*"]
set info [find_macros_named fakeram7_256x32 "*u_info_ram.*"]
set queue_tables [find_macros_named fakeram7_256x32 "*u_queue_table.*"]
set tables [list [lindex $link 0] [lindex $info 0] [lindex $queue_tables 0] [lindex $queue_tables 1]]
foreach {west east} $tables joint {2 3} {
    set left [expr {$row_left + $joint * $pair_width - $table_width - $table_channel / 2}]
    place_pair $west $east $left $table_bottom $table_width $table_height $table_channel
}

# Stand the lane regfiles in a column on the west edge, pins east toward the lane logic
lassign [master_size fakeregfile_32x46] regfile_width regfile_height
set low [find_macros_named fakeregfile_32x46 "*u_buffer_lo.*"]
set high [find_macros_named fakeregfile_32x46 "*u_buffer_hi.*"]
set quarter [expr {($core_top - $core_bottom) / 4}]
set regfile_gap 2.0
foreach lower $low upper $high lane {0 1 2 3} {
    set bottom [expr {$core_bottom + $lane * $quarter + ($quarter - 2 * $regfile_height - $regfile_gap) / 2}]
    if {$lower ne ""} {
        place_macro -macro_name $lower -location [list $core_left $bottom] -orientation MY
    }
    if {$upper ne ""} {
        place_macro -macro_name $upper -location [list $core_left [expr {$bottom + $regfile_height + $regfile_gap}]] -orientation MY
    }
}

# Report the result
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-50s %-4s %8.3f %8.3f %s" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getPlacementStatus]]
    }
}
