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

# The SRAM clock pins stay on their nets. The tree builder puts them on the tree that feeds
# the clock gates and delays them to the registers' latency, which placed them within the
# registers' range of arrivals on this floorplan. Hung on the register tree after it is
# built, the banks' pins lie 100 to 120 um from the nearest free-running leaf, and their
# inputs then miss hold by 268 ps.

# Build every tree in SLVT BUFx12, with a BUFx16f at each root. The core clock's registers
# spread over the whole 300 x 200 um core, and LVT buffers leave too little of its 350 ps
# insertion budget once a clock gate stands in the path.
set tree_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL

# Cluster up to 20 flops within 30 um under each leaf buffer, up to four clock gates or
# SRAMs within 50 um, and buffer tree wires every 30 um. Larger clusters and unbuffered
# wires left leaf buffer inputs with up to 250 ps of slew and 120 ps of skew on the core
# clock.
set cluster_size 20
set cluster_diameter 30
set gate_cluster_size 4
set gate_cluster_diameter 50
set buffer_distance 30

# Root nets keep the default width and spacing, because a rule on them breaks timing
# repair after the tree (ODB-0445)
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $tree_buffer -root_buf $root_buffer \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -distance_between_buffers $buffer_distance -apply_ndr none]
puts "Tree settings: $::env(CTS_ARGS)"
