=====================================================
route-5: the current RTL routed, with cts-5's tree
=====================================================

cts-5's database (place-11, RTL of ``8e2169f``, tree of the flow of ``f1ec27a``) went
through global route with the flow of ``f1ec27a`` and through detailed route with the flow
of ``48791f9``, at eight threads, in the run folder ``build/r8``. This is the first routed
layout of the current RTL. The stages ran one by one (``stage.sh``, ``stage2.sh``) in a
worktree of those commits, not as one ``make signoff``, and the routed ECO step of
``make route`` did not run (see Not run).

Global route
============

No overflow, 26.3% of the resources used (M2 39.1%, the most). The balancing on
global-route parasitics::

    core_clk: 1408 leaf nets, earliest 240.2 ps, median 276.7 ps, latest 390.8 ps, target 331.7 ps
      late leaf clock_leaf_991_net                       388.9 ps
      late leaf clock_leaf_114_net                       390.8 ps
    core_clk round 5: leaves from 281.8 to 363.3 ps, 0 below 281.7 ps, 0 branch and 0 leaf pads
    core_clk: 1149 pads, leaves now from 281.8 to 363.3 ps against a target of 331.7 ps
    lane_clk0: 0 pads, leaves now from 137.9 to 187.0 ps against a target of 187.0 ps
    hclk: 0 pads, leaves now from 183.7 to 229.2 ps against a target of 229.2 ps

The repair after it::

    Before repair: 374 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Hold repair: 337 endpoints fail hold, bound 1.41% of 143897 instances
    Hold repair: added 2023 cells, 45 endpoints still fail hold
    tns max -44466.36
    wns max -141.22
    worst slack min -24.16

Setup is 63 ps worse than route-4's -78.6 ps. The worst 40 endpoints are port 0's engine
(express queue 3's slot registers, ``chosen_valid``, ``select_index``), 362 endpoints lie
below -50 ps. The worst path launches at the skid buffer's valid flop, whose leaf arrives at
317 ps, and captures at ``g_queue[3].slot_q[59]`` behind the gate copy
``clock_gate_split_425`` under ``clock_tap_4_0``, whose leaf arrives at 247.6 ps with the
early derate (about 260 ps without it)::

    clock_tap_4_0/Y (BUFx24_ASAP7_75t_SL)            66.9  1262.5
    clock_gate_split_425/GCLK (ICGx5_ASAP7_75t_SL)   39.5  1302.0
    clock_leaf_993/Y (BUFx16f_ASAP7_75t_SL)          16.9  1318.9
    ...slot_q[59]$_DFF_P_/CLK                         0.3  1319.2

The balancing had measured every core leaf at 281.8 ps or more. Its first measurement put
the leaves under ``clock_tap_4_0`` at 389 to 391 ps (the latest five), and the rounds'
incremental routes brought them down. The slew repair and the hold repair then moved cells
and routed their nets again, ``clock_tap_4_0`` among them, and its gate copies' leaves came
out about 20 ps below the balancing's floor. route-4 showed the same net at 403 ps in its
first measurement. ``clock_tap_4_0`` stands at (177.0, 87.5) um and drives 20 gate
copies between y = 60 and 103 um, two pads and the BUFx16f of one core SRAM's clock pin at
y = 2.7 um, 85 um to the south. The leg to the SRAM row makes the net's Steiner tree long,
and each new route of it moves the whole branch by tens of picoseconds. The picture of the
tree at global route (``doc/images/clock_tree_route5_grt.png``, buffers red, gates blue)
shows such legs from each tap of the lower row down to the SRAM row. This is review
finding D2 again; giving the SRAM clock buffers a branch of their own from the quadrant
buffers would keep the tap nets short. The hold repair spent its bound of 2,023 buffers while the total
hold slack stayed at -261 ps from its 640th move on (worst endpoint a scan input,
``g_queue[0].slot_q[115]/SI``, -19.5 ps).

Detailed route
==============

The router ran with jemalloc on eight threads, with the M8, V8 and M9 mesh hidden from it
(``flow/upper_grid.tcl``) and restored after it::

    Upper grid hidden from the router: M9 122 M8 81 {via on M8} 4941
    [INFO DRT-0199]   Number of violations = 54258.
    [INFO DRT-0267] cpu time = 04:13:11, elapsed time = 00:33:01, memory = 4890.86 (MB), peak = 44972.89 (MB)
    [INFO DRT-0199]   Number of violations = 8882.
    [INFO DRT-0267] cpu time = 04:24:29, elapsed time = 00:34:36, memory = 4810.19 (MB), peak = 45104.68 (MB)
    [INFO DRT-0199]   Number of violations = 6963.
    [INFO DRT-0199]   Number of violations = 470.
    [INFO DRT-0199]   Number of violations = 104.

The router keeps each finished worker until its batch ends. A batch is one checkerboard
quarter of the die (about 1,050 workers of 7 x 7 global cells against a batch size of
1,024), so the resident size climbs through each quarter and falls at its end, and the
peak follows the batch, not the thread count. Partial runs on route-4's database read
15.9 GB at four threads and 16.7 GB at eight at a tenth of the first iteration. Hiding the
mesh above M7 took about 3 GB off a batch (26.4 against 29.4 GB, with V7 hidden too in that
trial). The peaks of this run, 45.0 and 45.7 GB, left 2.4 GB of the machine's 48.3 GB. A
16 GB swap file was switched on by hand in the first iteration as a guard, and at most
2.2 GB of it was used, in the stubborn-tile iterations, which peaked at 47.3 GB. route-2's
router peaked at 23.9 GB on a design of the same size, and the cause of the doubling is
still not known: guides, nets, instances and the region query's shapes below M7 match
route-2's within a few percent.

The router ran all 64 iterations, because violations stayed, and took 14,764 s (4 h 6 min)
with a peak of 47.3 GB::

    [INFO DRT-0267] cpu time = 26:56:51, elapsed time = 03:57:31, memory = 4733.45 (MB), peak = 47333.79 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Upper grid restored: 5144 shapes, box sum as saved

 From the fifth iteration on it took one to three minutes an iteration, and eight to
fifteen in each stubborn-tile iteration. After the 10th, 40th and 64th iterations::

    [INFO DRT-0199]   Number of violations = 104.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 39.

The routed layout (``doc/images/tern_dss_route5.png``, drawn from ``6_final.odb`` after
fill) shows the core SRAM row along the south edge and the lane register files at the
west edge.

Every violation left after the fifth iteration lies on the core trunk nets
(``clock_root_net``, ``clock_centre_net`` and the four ``clock_quadrant_*_net``), which carry
the non-default rule ``clock_trunk``. At the tenth iteration they were 87 ``Rect Only`` on M4
and M5, where the rule's 48 nm width makes the joins of wide wires and vias
non-rectangular, and 16 spacings on M4 to the supply rails. The 39 left at the end are all
``Rect Only`` on M5, on the four quadrant nets (15, 12, 6 and 6). Signal nets routed clean. The rule now
doubles the width on M6 and M7 only (``ef44eda``).

Timing of the routed layout
===========================

After fill, ``signoff run --only parasitics,slack,clocks,electrical`` (``build/signoff/
r8_timing``) extracted the layout at SS, TT and FF and timed both modes. It was stopped
before its verdict, at the end of the session, so only the figures in its timing reports
were read, not its judgement of the clock checks:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, SS
     - -194.4 ps
     - -11.2 ps
   * - func, FF
     - +187.5 ps
     - -37.6 ps
   * - shift, SS
     - +645.4 ps
     - -11.2 ps
   * - shift, FF
     - +765.3 ps
     - -37.6 ps

The groups that ended before the stop read::

    OPEN  electrical   7 of 13 items passed, 678 s
            fail slew/func/SS: 6 pins over; worst input1112/A 0.4143 ns (at most 0.32), input1110/A 0.361 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 680 s
            fail SS: 1814 of 139176 loaded nets have no or partial parasitics (unrouted or open?): lane_delay_lane1_data_52_4, ...
    OPEN  slack        29 of 36 items passed, 681 s
            fail setup/func/SS: -0.19441 ns (at least 0), ...skid_valid$_SDFFE_PP0P_/QN to ...g_queue[3].slot_q[59]$_DFF_P_/D; 1195 of 43635 endpoints miss, by 102.2 ns in all
            fail hold/func/FF: -0.037562 ns (at least 0), ...g_record[0].slot_q[120]$_DFF_P_/QN to ...control_q[15]$_DFF_P_/SI; 159 of 43603 endpoints miss, by 1.816 ns in all

The parasitics check finds 1,814 nets without parasitics, the first named being nets
between the lane input delay stages, which route-2 did not have. Why the extraction gives
them none (stages joined without wire, or opens) was not examined in this session. The
worst hold endpoints are scan inputs inside the engine. The worst setup paths are those of global route, from ``u_skid.skid_valid`` to express
queue 3's slot registers of port 0 (-194.4 ps at ``slot_q[59]``, 53 ps worse than the
global-route estimate). The worst slew is ``input1112/A``, 414 ps against 320 ps at SS.

Full sign-off of the mended layout
==================================

The partial run's parasitics failure had one cause: each lane delay stage's output net
carried the stage's own name (``lane_delay_lane1_data_52_4`` for both), and in the SPEF a
net and an instance of one name share the name map, so the reader took the net's nodes for
pins of the instance. The first full run then failed the grid check on the same stages::

    fail pins: 3672 supply pins are on no net of their kind (global_connect ties cells that were added late): lane_delay_lane3_data_1_6/VDD, ...

The stages are ``dont_touch``, which ``global_connect`` skips. ``scripts/mend_database.tcl``
renamed the 1,836 nets and tied the 3,672 supply pins in ``6_final.odb`` (geometry
untouched), the GDS was streamed again, and a full ``signoff run`` followed
(``build/signoff/r8_full``, configuration of ``48791f9``, six jobs, 90 minutes). The flow
now names the nets apart and ties the pins as it creates the stages (``2281a41``,
``3537d4c``)::

    SIGNOFF FAIL tern_dss (not signed off): 20 passed; failed: routing, ir, drc, clocks, record; open: rtl, slack, electrical

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or cause
   * - parasitics, grid, lvs, equiv, gatesim, crossings, macros, power, bench, coverage, mutants
     - pass
     - power 154.9 mW, of which the SRAMs 122.6 mW
   * - ir
     - pass, but listed
     - 1.65% on VDD, 1.62% on VSS (11.5 mV); the pending row no longer applies
   * - clocks
     - pass, but listed
     - clock pin slew 57.6 ps at TT against 60 ps; every port skew within its limit
   * - drc
     - fail
     - 47 width markers (M4.W.3 to M7.W.3, a width that is an even multiple of the minimum) and 10 bends on M5 (M5.AUX.3), all on the trunk nets' double-width rule
   * - routing
     - fail
     - the router's 39 rectangle-only violations on M5 of the quadrant trunk nets
   * - slack
     - open
     - setup -194.4 ps at SS (1,195 endpoints); hold -11.2 ps at SS, -37.6 ps at FF (159 endpoints)
   * - electrical
     - open
     - six pins over the slew limit at SS, worst input1112/A 414 ps against 320 ps
   * - rtl
     - open
     - 4,899 of 20,756 registers' next states differ from the RTL, 317 RTL registers and 182 netlist registers without a partner
   * - record
     - fail
     - the figures are compared with route-2's entry of runs/signoff.csv

The width rule W.3 of the deck forbids any width that is an even integer multiple of the
layer's minimum, so ``ef44eda`` (double width on M6 and M7 only) would break it as well.
The trunk rule now keeps the minimum width and doubles the spacing (``ee5377f``), and the
hook before detailed route narrows any rule width that is an even multiple.

The project's reports on the same database (``make reports FLOW_WORK=build/r8``)::

    clock        sinks  earliest    latest      skew insertion    limits  result
    core_clk     18118     252.2     355.7     103.5     381.8    80/350  FAIL     (slow)
    core_clk     18118     179.3     276.3      97.0     296.5    80/350  FAIL     (fast)
    lane_clk0      560     112.3     154.8      42.5     167.2    80/350  pass     (slow)
    Every Gray pointer bus meets its skew and delay limits at slow
    Every Gray pointer bus meets its skew and delay limits at fast
    pass  SLVT share 10.8% against at most 28%

The core clock's skew went from 172 to 103.5 ps at SS against route-2, and its insertion
from 566 to 381.8 ps. The worst Gray pointer bus reads 49.9 ps of skew and 132.3 ps of
delay at SS. ``make handoff FLOW_WORK=build/r8`` built every view from this database and
its checks passed: each hand-off SDC reproduces the project's port checks within 1 ps, and
the models at SS, TT and FF have every port check of the flat block, none better by more
than 5 ps. The SPEF of the views is sign-off's own extraction of the mended database,
because the flow's ``6_final.spef`` still carries the clashing names. The drop maps are in
``doc/images/ir_route5.png``.

The rtl check's failures were not expected, since the layout holds the current RTL and
the bench passes on the final netlist (gatesim). The names explain them. Synthesis turns
two variably indexed unpacked arrays into memories, reshapes them and names their flops
only afterwards, while the check's reading of the RTL keeps their shape. The engine's
``pending_position`` has a bit 0 that is always 0, so synthesis stores 31 bits and the
netlist's bit k holds the RTL's bit k+1 (496 registers, 62 context SRAM inputs, and the
builder fields loaded from it). The port scheduler's ``read_pointer`` was re-widened to
2 x 8 and 1 x 16 bits. The other differing registers lie downstream of these. Storing
``pending_position`` as bits 31 to 1 and declaring ``read_pointer`` packed gives netlists
whose names agree (synthesis on copies, bench seeds 1 to 4 unchanged), but the check has
not run on such a netlist, and the change needs a new synthesis and layout.

Not run
=======

* The routed ECO (``make eco``, with the clock balancing on extracted parasitics that
  ``48791f9`` added). Fill and the final database ran after the router without it.
  The router alone took four hours; its result, ``5_2_route.odb`` with the violations
  above, is kept in ``build/r8`` for the next run.
* The full ``make signoff`` from a clean checkout; the sign-off run above took the stages'
  databases as they were.
