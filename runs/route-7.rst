==================================================================
route-7: memory taps on the register taps, locked legalisation
==================================================================

place-11's database (RTL of ``8e2169f``) went through the tree step and global route with
the flow of ``134929a`` at eight threads, in the run folder ``build/r10``, and on through
detailed route, fill, the final report and GDS with the same flow, in which only the hook
before detailed route had changed since (``ee5377f``: rule widths that are even multiples
of the minimum are narrowed; the trunk rule of this tree was already at minimum width).
The SRAM clock buffers hang on memory taps, which hang on the register taps, and every
legalisation after global route locks the cells that a repair neither added nor resized.

Tree
====

::

    Memory tap 1 at (109.1, 88.2) um: 1 SRAM clock buffers
    32 taps carry loads: 6 7 11 12 ... 37 37 37, at most 79.3 fF of pins each
    core_clk: 1408 leaf nets, earliest 260.1 ps, median 286.1 ps, latest 312.9 ps, target 307.7 ps
    core_clk: 0 pads, leaves now from 260.1 to 312.9 ps against a target of 307.7 ps
    Hold repair: 1884 endpoints fail hold, bound 8.00% of 131067 instances
    Hold repair: added 10486 cells, 294 endpoints still fail hold, worst -32.1 ps

On the placement estimate the leaves spread over 52.8 ps against 69.0 ps in cts-5, but the
median lies 28 ps later (286.1 against 258.1 ps). The trunk nets now have the minimum
width (cts-5 had double width on every layer), which the estimate may see as more
resistance; this was not separated from the memory taps' share.

Global route
============

No overflow (26.2%, M2 39.1% at most). The balancing::

    core_clk: 1408 leaf nets, earliest 273.3 ps, median 311.6 ps, latest 427.3 ps, target 374.3 ps
      late leaf clock_leaf_1022_net                      418.1 ps
      late leaf clock_leaf_1002_net                      427.3 ps
    core_clk: 1114 pads, leaves now from 324.3 to 427.3 ps against a target of 374.3 ps
    Before repair: 342 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Slew repair: legalised with 134619 cells locked, up to 9530 new, resized or fixed cells
    Hold repair: 650 endpoints fail hold, bound 2.00% of 144149 instances
    Hold repair: added 2884 cells, 141 endpoints still fail hold
    tns max -24500.79
    wns max -112.16
    worst slack min -57.85

The latest leaves are again those behind ``clock_tap_4_0``, the westmost tap of quadrant
1_0, now without an SRAM leg (22 loads, gate copies ``clock_gate_split_430`` and ``441``).
Their registers arrive about 110 ps after the median leaf. route-6's extracted capture path
through the same branch shows where the time goes::

    clock_quadrant_1_0/Y (BUFx24_ASAP7_75t_SL)   17   70.2   51.0   85.3  1224.7
    clock_tap_4_0/Y (BUFx24_ASAP7_75t_SL)        20   69.5   30.6   79.0  1303.7
    clock_gate_split_430/GCLK (ICGx5_ASAP7_75t_SL) 2  35.5   86.7   51.5  1355.2
    clock_leaf_1002/Y (BUFx16f_ASAP7_75t_SL)      4    4.0   21.0   82.0  1437.2

The same branch in route-7, timed on its own global-route parasitics at SS, shows that
most of the lateness builds up in the trunk, before the gate::

    clock_centre/Y (BUFx24_ASAP7_75t_SL)        4   61.3   35.4   30.4    67.7
    clock_quadrant_1_0/A                                  148.0   43.8   111.5
    clock_quadrant_1_0/Y (BUFx24_ASAP7_75t_SL)  8   65.6   43.0   40.8   152.3
    clock_tap_4_0/A                                       179.0   53.0   205.3
    clock_tap_4_0/Y (BUFx24_ASAP7_75t_SL)      22   48.5   47.0   44.4   249.7
    clock_gate_split_430/GCLK (ICGx5_ASAP7_75t_SL) 2  33.8   83.7   32.1   292.2
    clock_leaf_1002/A                                     163.4   45.4   337.5
    clock_leaf_1002/Y (BUFx16f_ASAP7_75t_SL)    4    4.0   19.8   29.4   366.9

The centre's net reaches ``clock_quadrant_1_0`` 108 um away with 148 ps of slew, and the
quadrant's net reaches ``clock_tap_4_0`` 74 um away with 179 ps. Each net's wire delay
(43.8 and 53.0 ps) and the slow edge it hands to the next buffer add up to the 110 ps. The
trunk nets run mostly on M4 and M5 at their minimum width, and a single BUFx24 drives each
over about 100 um into some 60 fF, so the trunk needs the thicker layers, repeaters or more
levels with shorter nets. The placement estimate did not show this. A trial that routed
the clock nets on M4 to M7 (route-8, stopped after its first measurement) read the same
leaf arrivals, because these nets already lay there.

``scripts/clock_layer_probe.tcl`` then routed route-7's tree globally twice, with the
default layers (``build/r13``) and with the clock tree's own nets on M6 and M7
(``build/r12``), without the flow's pin access and scan enable repair, and measured the
core leaves on global-route parasitics at SS before any balancing::

    Clock layers: none
    core_clk: 1408 leaf nets, earliest 277.0 ps, median 309.6 ps, 98th 372.3 ps, latest 517.9 ps
    clock_quadrant_1_0_net guides: M4 25 M3 9 M2 9 M1 9 M5 17 M6 3
    Clock layers: M6-M7
    core_clk: 1408 leaf nets, earliest 246.6 ps, median 276.2 ps, 98th 315.6 ps, latest 362.2 ps
    clock_quadrant_1_0_net guides: M6 36 M5 9 M4 9 M3 9 M2 9 M1 9 M7 13

On M6 and M7 the median comes 33 ps earlier, the 98th percentile 57 ps and the latest leaf
156 ps. Global route now puts these nets there (``f2b47b9``); run route-9 takes route-7's
tree through global route with it. The worst hold endpoints are scan inputs
behind these late leaves (``g_queue[2].slot_q[59]/SI`` at -58.2 ps from the 124th move of
the hold repair to its bound).

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-5
     - route-6
     - route-7
   * - Core leaves after balancing
     - 281.8 to 363.3 ps
     - 319.5 to 450.7 ps
     - 324.3 to 427.3 ps
   * - Setup WNS, TNS
     - -141.2 ps, -44,466 ps
     - -105.6 ps, -13,995 ps
     - -112.2 ps, -24,501 ps
   * - Hold WNS, failing endpoints
     - -24.2 ps, 45
     - -117.9 ps, 193
     - -57.9 ps, 141

Not run
=======

Detailed route, fill, the final database and the sign-off run of this layout were under
way when this record was written, and are added when they end.
