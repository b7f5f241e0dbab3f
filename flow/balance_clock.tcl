# SRAM clock buffers

set block [ord::get_db_block]
set db [ord::get_db]
set ::leaf_pad [$db findMaster BUFx12_ASAP7_75t_SL]
source [file join $::env(FLOW_DIR) clock_procs.tcl]

# Drive each SRAM clock pin from a buffer beside it, unless the core clock tree already
# does. The bank clock pins lie at the south end of their channels, and the wire down the
# channel left them with up to 150 ps of slew at the typical corner, against the sign-off
# limit of 60 ps. The lane register files' write clocks need their own buffer too: on a
# tree builder's leaf shared with lane clock gates, a balancing pad drove both pins of a
# lane with 138 to 151 ps of slew at SS (review D1).
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk wclk rclk} {
        set clock_pin [$inst findITerm $pin_name]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set driver [net_driver [$clock_pin getNet]]
        if {$driver ne "" && [string match clock_memory_* [[$driver getInst] getName]]} continue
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
}
puts "Buffered $sram_buffers SRAM clock pins"
