=============================================
cts-5: the review's tree fixes, tree step only
=============================================

The tree step of the flow of ``f1ec27a`` ran on place-11 (the database of route-3 and
route-4) at eight threads, to see the fixes for review findings D1 (a buffer beside every
SRAM clock pin, the lane register files' write clocks included), D4 (the latest leaf as the
target below 50 leaves) and D6 (every leaf within 25 um) before any longer run uses them.
Global route and later steps were not run.

From the tree step's log::

    Placed 64 group buffers and 1386 leaf buffers
    Buffered 8 SRAM clock pins
    core_clk: 1408 leaf nets, earliest 218.6 ps, median 258.1 ps, latest 287.6 ps, target 280.5 ps
    core_clk: 6 pads, leaves now from 231.1 to 287.6 ps against a target of 280.5 ps
    lane_clk0: 0 pads, leaves now from 133.3 to 179.9 ps against a target of 179.9 ps
    Hold repair: added 9853 cells, 187 endpoints still fail hold, worst -27.1 ps
    Shift hold repair: added 351 cells, 0 endpoints still fail hold, worst 15.0 ps

``scripts/report_clock_tree.tcl`` on ``4_cts.odb`` (placement estimate)::

    core_clk     18118     240.4     321.6      81.2     349.8    80/350  FAIL   (SS)
    core_clk     18118     176.7     257.7      80.9     280.5    80/350  FAIL   (FF)
    lane_clk0      560     137.5     191.1      53.6     207.2    80/350  pass   (SS)

.. list-table::
   :header-rows: 1

   * - After the tree, placement estimate
     - route-4 (``da2831b``)
     - cts-5 (``f1ec27a``)
   * - core_clk skew / insertion at SS
     - 76.6 / 344.5 ps
     - 81.2 / 349.8 ps
   * - lane_clk0 skew / insertion at SS
     - 78.5 / 253.0 ps
     - 53.6 / 207.2 ps
   * - Leaf buffers
     - 1,254
     - 1,386
   * - Hold buffers after the tree, endpoints left
     - 10,474, 387
     - 9,853, 187
   * - Setup after the tree's repair
     - +0.1 ps
     - +1.4 ps

The buffers beside the lane write clocks take the lane trees' latest pins off the small pad
and cut lane_clk0's insertion by 46 ps. The core clock's latest register
(``u_lane_deskew.lane_read[1].read_pointer_q[0]``, the same as in route-4) comes 4.6 ps
later, and the core skew on this estimate now misses 80 ps by 1.2 ps. In route-4 the
balancing after global route, not this estimate, set the final spread (48.9 ps at SS), so
this tree is judged only once it has been through global route.

Not run
=======

Global route, the balancing on its parasitics, detailed routing and sign-off of this tree,
and clock pin slew at TT.
