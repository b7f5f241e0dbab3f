=====================================
cts-1: first clock trees, SRAM clocks
=====================================

The placed database of commit ``7f3ab18`` (the flow through placement, eight threads) was
taken through the project's clock tree scripts. The run was stopped in hold repair, and
five tree trials on the same database set the tree settings of run ``route-1``.

Placement
=========

Synthesis gave 19,001 scan flops and 15,870 um2 of cells. The floorplan step derived the
same 300.2 x 200.3 um core at 53.9%, and detailed placement ended with 116,780 instances.
Placed timing at the slow corner, with ideal clocks, from
``scripts/report_placed_timing.tcl``::

    core_clk      -335.4
    hclk           415.1
    lane_clk0      653.3
    TNS -239082.3 ps, hold WNS -14.2 ps at the fast corner
    g_port[1].u_fragment_engine -> u_packet_buffer      1077    -335.4

The worst paths run from an engine's read select register to the bank address pins.

The first tree
==============

The tree was built in SLVT ``BUFx12`` with clusters of 20 flops within 30 um. The SRAM
clock pins were taken off before the tree and hung on the nearest free-running leaf after
it. The banks' clock pins lie at the south end of their channels, and the nearest leaf that
no clock gate feeds stood 98 to 122 um away; eight SRAMs came onto one leaf::

    u_packet_buffer.u_bank0.u_macro/clk on clknet_leaf_7_core_clk_regs, 121.9 um from its buffer
    u_packet_buffer.u_bank2.u_macro/clk on clknet_leaf_154_core_clk_regs, 108.4 um from its buffer

Setup repair, bounded to 1,000 moves, took 2,083 s and brought the worst slack from -435.7
to about -155 ps. Hold repair then found 13,626 endpoints and stood at -267.8 ps on the
bank write data after 13,620 moves and 3.7% more area::

    13620 |      25 |    3836 |            0 |    +3.7% | -267.810 | -197324.453 | u_packet_buffer.u_bank2.u_macro/wd_in[46]

The late, slow clock edge at the banks is the cause. The run was stopped there.

Tree trials
===========

Each trial built the tree on the placed database with placement parasitics and measured
the arrival at every register clock pin, midway between early and late, at the slow
corner. The SRAM clock pins stayed on their nets, so the tree builder put them on the
tree that feeds the clock gates and delayed them to the registers' latency.

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk arrivals (ps)
     - core_clk skew (ps)
     - core_clk insertion (ps)
     - lane_clk0 skew / insertion (ps)
   * - clusters 20 / 30 um
     - 305 to 493
     - 188
     - 528
     - 34 / 196
   * - clusters 40 / 60 um, gate clusters 8 / 100 um
     - 259 to 421
     - 162
     - 452
     - 53 / 216
   * - as above, root buffer at the clock pin
     - 343 to 506
     - 163
     - 540
     - 51 / 215

In the first trial the bank clock pins arrived between 354 and 487 ps late, inside the
registers' range. The tree builder's latency balancing sets chains of up to six delay
buffers in some gated branches and none in others, which leaves most of the skew. A draft
of a balancing step of its own (delay chains at clock gates, leaf buffers and SRAMs) moved
the core clock only from 257-454 to 338-507 ps with 2,700 buffers and was not used.

Result
======

Run ``route-1`` builds the trees with the second trial's settings and leaves the SRAM
clock pins on their nets. The skew and insertion targets are not met by any trial, and the
core clock's skew is the main work left on the clock tree.

Not run or not checked
======================

No routing or extraction was made. The trials were timed at the slow corner only.
