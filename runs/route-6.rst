=====================================================================
route-6: SRAM clock buffers on memory taps of the quadrant nets
=====================================================================

place-11's database (RTL of ``8e2169f``) went through the tree step and global route with
the flow of ``3537d4c`` at eight threads, in the run folder ``build/r9``. The run tried
review finding D2 with memory taps driven by the quadrant buffers, and the locked
legalisation after every repair at global route. It was judged at global route and stopped
there.

Tree
====

The tree step placed 18 memory taps (BUFx16f), those of the south SRAM row at their
channels' mouths, each driven by the nearest quadrant buffer::

    Memory tap 1 at (109.1, 88.2) um on clock_quadrant_0_0: 1 SRAM clock buffers
    Memory tap 4 at (8.2, 76.9) um on clock_quadrant_0_0: 1 SRAM clock buffers
    core_clk: 1408 leaf nets, earliest 236.1 ps, median 290.4 ps, latest 344.0 ps, target 334.2 ps

cts-5 read 218.6, 258.1 and 287.6 ps on the same estimate. Two quadrant nets carried seven
and nine memory taps, with legs west to the lane strip and south to the SRAM row, and every
register behind those quadrants came out later.

Global route
============

No overflow (26.3%, M2 39.1% at most). The balancing::

    core_clk: 1408 leaf nets, earliest 293.1 ps, median 321.0 ps, latest 450.7 ps, target 369.5 ps
      late leaf clock_leaf_991_net                       449.3 ps
      late leaf clock_leaf_114_net                       450.7 ps
    core_clk: 577 pads, leaves now from 319.5 to 450.7 ps against a target of 369.5 ps

The latest leaves are route-5's latest (388.9 and 390.8 ps there), 60 ps later. The
locked legalisation held every cell that a repair had not added or resized::

    Slew repair: legalised with 133798 cells locked, up to 9506 new, resized or fixed cells
    Hold repair: 714 endpoints fail hold, bound 2.00% of 143304 instances
    Hold repair: added 2867 cells, 193 endpoints still fail hold
    tns max -13994.76
    wns max -105.62
    worst slack min -117.91

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-5
     - route-6
   * - Core leaves after balancing
     - 281.8 to 363.3 ps
     - 319.5 to 450.7 ps
   * - Setup WNS, TNS
     - -141.2 ps, -44,466 ps
     - -105.6 ps, -13,995 ps
   * - Hold WNS, failing endpoints
     - -24.2 ps, 45
     - -117.9 ps, 193
   * - Slew violations after repair
     - 0
     - 11

Setup improved by 35 ps, but the spread of 131 ps between the core leaves set hold back
by 94 ps, and insertion rose well past 350 ps. The memory taps now hang on the register
taps (``134929a``), so that the quadrant nets keep their length and an SRAM passes as many
cells as a register. That is run route-7.

Not run
=======

Detailed route, sign-off and the clock report on this layout.
