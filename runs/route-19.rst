======================================================================
route-19: the function repairs routed, tree without the trunk rule
======================================================================

The tree step ``cts-6`` (RTL of ``2aa744b``, route-18's placement, the tree of ``b1ea9e1``
with no double-spacing rule on the trunk and branch nets) taken through global route,
detailed route, the routed ECO, fill and GDS with the flow of ``2c6e605`` (the same flow
files as ``b1ea9e1``), eight threads, ``build/r27``. Sign-off (``build/signoff/r27_full``,
with ``--record``) and ``make reports`` ran in a worktree at ``2c6e605``.

Global route
============

The global route stage took 12,995 s (3 h 37 min) and 4.9 GB: pin access 381 s, the global
route 571 s with eleven overflow iterations in one round and no overflow at the end, the
repairs after it the rest (11,541 s).

::

    [INFO GRT-0096] Final congestion report:
    Total          7761888       2026227           26.10%             0 /  0 /  0
    core_clk: 1368 leaf nets, earliest 256.0 ps, median 280.0 ps, latest 312.9 ps, target 301.6 ps
    Before repair: 217 slew and 0 capacitance violations
    [INFO RSZ-0037] Found 2699 long wires.
    [INFO RSZ-0038] Inserted 3787 buffers in 2732 nets.
    After repair: 0 slew and 0 capacitance violations
    Before setup repair: WNS -83.8 ps, 413 endpoints
    [INFO RSZ-0051] Resized 1170 instances: 0 up, 0 up match, 0 down, 1170 VT
    [INFO RSZ-0040] Inserted 61 buffers.
    [INFO RSZ-0051] Resized 174 instances: 55 up, 0 up match, 0 down, 119 VT
    After setup repair: WNS 50.0 ps, 0 endpoints
    Hold repair: 129 endpoints fail hold, 2820 under the 15 ps margin, bound 2.00% of 147162 instances
    Hold repair: added 2944 cells, 0 endpoints still fail hold
    Route repeaters: 7 inserted

The slew repair took about 80 minutes, most of it cutting long wires at 80 um (2,699 long
wires against 217 slew violations), and left setup at -83.8 ps on 413 endpoints (route-18:
-65.3 ps on 342 with the trunk rule). The swaps to faster threshold voltages alone took it
to -2.0 ps, and the full repair met the 50 ps margin with 61 buffers and 55 larger cells.
The hold repair spent its 2% bound (2,944 cells in about 80 minutes) with every failing
endpoint mended and the worst at +9.9 ps; the rest of its time went to endpoints that were
already positive but under the 15 ps margin. The repeater step put seven repeaters at the
middle of routed bank read data detours (worst input before it 293.4 ps at
``_140699_/B1``).

Detailed route and ECO
======================

The router took 56 minutes and peaked at 23.3 GB (route-17: 1 h 53 min and 46.3 GB), with
a 32 GB swap file switched on by hand as a guard (violations 55,484, 9,749, 7,419, 207,
13, 1, 1, 0)::

    Routed: setup WNS -6.3 ps, TNS -6.3 ps, 1 endpoints; hold WNS -5.6 ps, 25 endpoints; 19 slew, 0 capacitance violations
    After threshold voltage swaps: setup WNS 15.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -5.6 ps, 25 endpoints; ...
    Hold swaps: 1 cells swapped to a slower twin
    ECO: 3 threshold voltage swaps, 0 cells resized, 0 cells added, 0 nets changed

Setup lost 56 ps between the global-route parasitics (+50.0 ps, where the repair stops at
its margin) and extraction (-6.3 ps), as in route-17 (55 ps). The ECO's swaps to faster twins met setup; its hold swaps to slower
twins, run on this design for the first time, found one cell, and hold stayed at -5.6 ps.
Fill, the final report and the GDS took 15 minutes.

Sign-off
========

The full run took 61 minutes at twelve cores:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  grid         7 of 7 items passed, 166 s
    OPEN  coverage     1 of 2 items passed, 245 s
    PASS  crossings    10 of 10 items passed, 246 s
    OPEN  bench        19 of 20 items passed, 250 s
    OPEN  mutants      0 of 1 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 667 s
    ERROR power        0 of 1 items passed, 1109 s
    ERROR ir           0 of 1 items passed, 1109 s
    PASS  macros       15 of 15 items passed, 1256 s
    OPEN  electrical   11 of 13 items passed, 1462 s
    PASS  parasitics   3 of 3 items passed, 1465 s
    PASS  corners      11 of 11 items passed, 1472 s
    OPEN  slack        34 of 36 items passed, 1472 s
    FAIL  gatesim      23 of 24 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 1532 s
    PASS  rtl          7 of 7 items passed, 2710 s
    PASS  exceptions   3 of 3 items passed, 3044 s
    PASS  constrained  19 of 19 items passed, 3045 s
    PASS  clocks       40 of 40 items passed, 3045 s
    PASS  sdc          27 of 27 items passed, 3046 s
    PASS  routing      6 of 6 items passed, 3610 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        1 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tern_dss (not signed off): 18 passed; failed: gatesim, power, ir, goals; open

    fail hold/func/FF: -0.0056 ns (at least 0), u_packet_buffer.write_chosen_data[99]$_DFF_P_/QN to u_packet_buffer.u_bank0.u_macro/wd_in[99]; 23 of 43731 endpoints miss, by 0.04743 ns in all
    fail slew/func/FF: 19 pins over; worst _201662_/A 0.335 ns (at most 0.32), _201666_/A 0.3349 ns (at most 0.32)
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors in workload, after: ERROR cycle 33424: egress 0.9998 words a cycle, below 1.0
    error run: the workload test=workload fails on the final netlist (power and ir)
    error bench_express_latency_cycles: this run measured no figure bench_express_latency_cycles (and the egress and ingress goals)

Setup is met in both modes at every corner, worst +15.1 ps at SS in the functional mode.
DRC, LVS, routing, the rtl check, equivalence, crossings, clocks (40 of 40), the SDC and
exception checks pass. The lock group found no locked limits beside the worktree and is
not applicable there (its line is left out above). The hold misses are 23 write data inputs of bank 0's SRAM at FF in
both modes; in the flow's final report of ``wd_in[49]`` the SRAM's clock comes 56 ps after
its register's against 50 ps of library hold. The 19 slew pins, at FF only, are OR3x1
inputs on one net, ``net17201``, that a placement buffer (``place17202``, BUFx10) drives into
98 loads; the bank read data multiplexer inputs of route-17 pass.

The workload run fails on the final netlist from all four starts at egress 0.9998, the
bench row's miss, while it passes on the synthesised netlist, where the bench's shared
random generator draws other traffic; power and IR drop take their activity from that run
and measured nothing; the goals on the bench's figures get none, because the failing run
gives none. These rows were not in ``signoff/pending`` when the run started, so the verdict
is FAIL. With the rows added, a run of gatesim, power and ir alone
(``build/signoff/r27_listed``) reads each open, and a run of size, bench and goals
(``build/signoff/r27_goals``) reads the three bench goals open; its die area goal errs there
for want of the layout's figure, and passed in the full run. The run's figures replace
route-17's in ``runs/signoff.csv``; the bench figures and power are missing there, since
this run measured none.

Reports
=======

``make reports`` passes (7 minutes)::

    core_clk     18191     228.7     283.7      55.0     304.9    80/350  pass   (slow)
    lane_clk0      565     133.3     166.7      33.5     179.2    80/350  pass   (slow)
    lane_clk1      565      99.5     141.3      41.8     154.8    80/350  pass   (slow)
    lane_clk2      565      94.3     135.2      40.9     147.8    80/350  pass   (slow)
    lane_clk3      565     119.8     150.6      30.8     162.3    80/350  pass   (slow)
    hclk           269     149.0     186.7      37.7     201.8      80/-  pass   (slow)
    core_clk     18191     161.1     207.7      46.6     222.3    80/350  pass   (fast)
    Every Gray pointer bus meets its skew and delay limits at slow
    Every Gray pointer bus meets its skew and delay limits at fast
    pass  starting utilisation 54.4% against 54% (within one point)
    info  final utilisation 58.1% in 6_final.odb
    info  141241 cells: 124430 LVT, 16811 SLVT, 0 RVT
    pass  SLVT share 11.9% against at most 28%

The fault copies of each report fail as they must. The latest core sink is bank 0's SRAM
clock, the one whose write data inputs miss hold.

Next: a hold margin or bound that covers the SRAM write data inputs at global route (the
repair spent its bound on endpoints already positive), a slew repair that sees the net of
98 loads at FF, and the workload's egress rate, which blocks gatesim, power, IR drop,
coverage, mutants and the bench goals.

.. image:: ../doc/images/tern_dss_route19.png
