# Core clock leaf balancing

# The tree builder balances the branches behind clock gates against the free-running ones
# in steps of whole buffers. Pad every leaf net whose sinks arrive more than the window
# ahead of the latest leaf, one buffer a round, measuring again after each round.
set block [ord::get_db_block]
set db [ord::get_db]
set balance_clock core_clk
set balance_window 40.0
set pad_band 12.0
set pad_rounds 6
set long_pad [$db findMaster BUFx4_ASAP7_75t_L]
set short_pad [$db findMaster BUFx2_ASAP7_75t_SL]
set ::leaf_pad [$db findMaster BUFx12_ASAP7_75t_SL]

# Driver pin of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock pins of a clock's registers and SRAMs, clock gates left out
proc clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            foreach pin_clock [get_property $pin clocks] {
                if {[get_name $pin_clock] eq $clock} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Mean late arrival of the sinks on each leaf net
proc leaf_arrivals {clock} {
    set leaves [dict create]
    foreach pin [clock_sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $arrival
    }
    set means [dict create]
    dict for {net arrivals} $leaves {
        dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# Sinks on a leaf net, and the count of tree cells beside them
proc leaf_loads {net} {
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend sinks $iterm
        } else {
            incr others
        }
    }
    return [list $sinks $others]
}

# Delay the sinks of a leaf net by one buffer. A buffer or clock gate that drives only
# sinks gets the pad in front of its clock input. Otherwise the sinks move to a leaf-sized
# pad, which keeps the tree cells on the net where they are.
proc pad_leaf {net master index} {
    set block [ord::get_db_block]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    lassign [leaf_loads $net] sinks others
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    if {$others || $input eq "NULL"} {
        set master $::leaf_pad
    }
    set padded [odb::dbNet_create $block "clock_pad_net_$index"]
    $padded setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "clock_pad_$index"]
    [$buffer findITerm Y] connect $padded
    if {$others == 0 && $input ne "NULL"} {
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $padded
        lassign [$inst getLocation] x y
    } else {
        [$buffer findITerm A] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $padded
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr sum_x $sink_x
            incr sum_y $sink_y
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}

# Drive each SRAM clock pin from a buffer beside it. The bank clock pins lie at the south
# end of their channels, and the wire down the channel left them with up to 150 ps of slew
# at the typical corner, against the sign-off limit of 60 ps.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [odb::dbNet_create $block "sram_clock_net_$sram_buffers"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::leaf_pad "sram_clock_buffer_$sram_buffers"]
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
}
puts "Buffered $sram_buffers SRAM clock pins"

# Measure with the platform's clock wire estimate, which came closer to the routed tree
# than the M5 estimate that the tree is built with. The repair after this step keeps it.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Pad in rounds toward a target fixed in the first round
set target ""
set pad_count 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    set means [leaf_arrivals $balance_clock]
    set arrivals [dict values $means]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$target eq ""} {
        set target [expr {$latest - $balance_window}]
    }
    set padded 0
    dict for {net mean} $means {
        set gap [expr {$target - $mean}]
        if {$gap < $pad_band} continue
        if {[pad_leaf $net [expr {$gap > 30.0 ? $long_pad : $short_pad}] $pad_count]} {
            incr pad_count
            incr padded
        }
    }
    puts [format "Round %d: %d leaf nets from %.1f to %.1f ps, %d padded toward %.1f ps" \
        $round [dict size $means] $earliest $latest $padded $target]
    if {!$padded} break
    estimate_parasitics -placement
}
puts "Inserted $pad_count clock pad buffers on $balance_clock"
