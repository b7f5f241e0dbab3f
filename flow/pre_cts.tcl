# Clock tree preparation

# Estimate clock wires on M5, whose resistance is far below the platform's average
set_wire_rc -clock -layer M5

# Count the sinks of each clock pin and the clock gates between
set block [ord::get_db_block]
foreach port {core_clk hclk lane_clk[0] lane_clk[1] lane_clk[2] lane_clk[3]} {
    set flops 0
    set gates 0
    set memories 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            incr gates
        } elseif {[$master isBlock]} {
            incr memories
        } elseif {[$master isSequential]} {
            incr flops
        }
    }
    puts "$port drives $flops flops, $gates clock gates and $memories SRAM clock pins"
}

# Move each clock gate to the centre of the registers it clocks, so that its own tree is
# short. The placer puts a gate near its enable logic, up to 100 um from its registers.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
puts "Moved $moved clock gates to the centre of their registers"
detailed_placement

# Build the core clock tree down to its leaves
source [file join $::env(FLOW_DIR) clock_tree.tcl]

# List the nets behind the other clocks' gates too. The tree builder builds behind a gate
# only on a listed net, and each lane descrambler's gate drove its 58 registers unbuffered
# (353 ps of slew in cts-3).
foreach root_name $clock_nets {
    foreach iterm [[$block findNet $root_name] getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend clock_nets [$gated getName]
        }
    }
}

# Build the lane and bus clock trees in SLVT BUFx12, clusters of up to 20 flops within
# 30 um
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets] -sink_clustering_enable \
    -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30 -apply_ndr none]
puts "Tree settings: [lrange $::env(CTS_ARGS) 2 end] on [llength $clock_nets] clock nets"
