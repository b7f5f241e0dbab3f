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

Detailed route
==============

The router ran with jemalloc on eight threads and the mesh above M7 hidden, as in
route-5, and ended clean after five iterations in 1 h 24 min, against 64 iterations and
4 h 7 min in route-5::

    [INFO DRT-0199]   Number of violations = 52980.
    [INFO DRT-0267] cpu time = 03:23:43, elapsed time = 00:26:57, memory = 3237.32 (MB), peak = 42903.74 (MB)
    [INFO DRT-0199]   Number of violations = 8494.
    [INFO DRT-0199]   Number of violations = 6337.
    [INFO DRT-0199]   Number of violations = 295.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Upper grid restored: 5144 shapes, box sum as saved

Its peak was 43.4 GB. The 16 GB swap file was on as a guard, and a global route of
route-9 ran beside the router for its first hour; at most 2 GB of swap was used. The
routed ECO did not run, so fill, the final database and GDS followed the router directly.

Sign-off
========

A full ``signoff run`` on ``build/r10`` (configuration of ``134929a``, twelve jobs,
66 minutes, ``build/signoff/r10_full``)::

    SIGNOFF FAIL tern_dss (not signed off): 20 passed; failed: routing, ir, lvs, clocks, record; open: rtl, slack, electrical

.. list-table::
   :header-rows: 1

   * - Group
     - route-5
     - route-7
   * - drc
     - 47 width markers and 10 M5 bends on the trunk nets
     - pass
   * - routing
     - 39 rectangle-only violations on the trunk nets
     - one short between VSS and ``_045829_`` on M4 at (148.209, 133.368) um
   * - lvs
     - pass
     - the same short
   * - setup at SS
     - -194.4 ps, 1,195 endpoints, TNS -102.2 ns
     - -131.9 ps, 910 endpoints, TNS -34.2 ns
   * - hold at FF
     - -37.6 ps, 159 endpoints
     - -60.1 ps, 119 endpoints
   * - slew
     - 6 pins at SS, worst 414 ps
     - 6 pins at SS, worst ``input1106/A`` 408 ps against 320 ps
   * - IR drop
     - 1.65% VDD, 1.62% VSS
     - 1.66% at worst
   * - clock pin slew at TT
     - 57.6 ps
     - 57.5 ps
   * - rtl
     - 4,899 registers differ
     - 4,938 registers differ, the same cause

The ir and clocks groups fail only because this configuration's pending list still held
the IR and clock slew rows that route-5 had shown to pass; both were removed after it. The
record group compares with route-2's entry of runs/signoff.csv.

The short is a patch of the router's own. Net ``_045829_`` leaves M4 at x = 148.113 um
through a via to M3, and the router added two rectangles to the M4 end for its minimum
area (``RECT ( 20 -12 56 12 )`` and ``RECT ( 56 -12 96 12 )`` in the DEF), which reach
x = 148.209 um. The M4 enclosure of a VSS via stack (VIA45, from the M2 rail to the M5
strap) begins at x = 148.200 um. The router counted no violation there. Rerouting the net
in the routed ECO, with a check for shorts against the supply shapes after it, is the next
step.

The project's reports on the same database::

    clock        sinks  earliest    latest      skew insertion    limits  result
    core_clk     18118     262.3     367.2     105.0     394.8    80/350  FAIL     (slow)
    core_clk     18118     181.9     286.5     104.6     308.2    80/350  FAIL     (fast)
    lane_clk0      560     112.4     155.0      42.6     167.5    80/350  pass     (slow)
    Every Gray pointer bus meets its skew and delay limits at slow
    Every Gray pointer bus meets its skew and delay limits at fast
    pass  SLVT share 10.5% against at most 28%

The layout is in ``doc/images/tern_dss_route7.png`` and the core clock tree in
``doc/images/clock_tree_route7.png`` (buffers red, gates blue); the memory taps stand at the
mouths of the south row's channels.

Not run
=======

The routed ECO, and the full ``make signoff`` from a clean checkout.
