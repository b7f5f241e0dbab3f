=========================================
route-1: first routed layout and sign-off
=========================================

The placed database of run ``place-2`` (commit ``7f3ab18``) was taken through the clock
tree, global and detailed routing, fill, the final report and GDS with the project's hooks
(eight threads), and then through the full sign-off run and the project's own reports. The
run finds the work left before closure. Its RTL still misses the core clock, which run
``place-3`` has since mended at placement.

Settings
========

The clock trees use the second trial of run ``cts-1``: SLVT ``BUFx12`` with a ``BUFx16f``
root, clusters of 40 flops within 60 um and of eight clock gates or SRAMs within 100 um,
clock wires estimated on M5. The SRAM clock pins stay on their nets. Setup repair was
bounded: 300 moves on the worst tenth of the failing endpoints after the tree, and none at
global route, where the flow repairs nothing. Hold repair ran without a bound after the
tree, once in the functional mode and once with ``scan_en`` held at 1. Before global
routing, ``scan_en`` and ``test_mode`` were buffered; the functional constraints hold them
by case analysis, so no earlier repair had touched them, and ``scan_en`` carried about
19,000 loads with a slew of 107 ns::

    [INFO RSZ-0038] Inserted 728 buffers in 16 nets.

Two global route attempts were stopped. With setup repair below -200 ps, the repair ran
1,040 moves, and the worst slack went from -380 to -406 ps. With setup repair off, hold
repair placed 1,520 buffers in 17 minutes against 7,205 failing endpoints, with the worst
at -102 ps, unchanged. The third attempt repairs nothing.

Figures
=======

After the tree, with placement parasitics::

    final |  16 |  1233 |    54 | 9 | 56 | +0.0% | -264.770 | -79350.4 | -184640.9 | 2223 | u_packet_buffer.u_bank7.u_macro/addr_in[5]
    [INFO RSZ-0032] Inserted 16654 hold buffers.
    final |   0 | 16654 |     0 | +3.7% | -168.374 | -66144.094 | g_lane[0].u_lane_rx.input_q[58]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 6189 hold buffers.

Global route, with its own parasitics::

    Total          7335708       1952010           26.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1388838 um
    wns max -441.43
    tns max -521017.12

Detailed route took 64 minutes on eight threads at 23 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 50614.
    [INFO DRT-0199]   Number of violations = 8798.
    [INFO DRT-0199]   Number of violations = 0.
    "detailedroute__route__wirelength": 1133612,

The final report, with extracted parasitics at both corners::

    "finish__timing__setup__ws": -442.102,
    "finish__timing__setup__tns": -584079,
    "finish__timing__hold__ws": -112.747,
    "finish__design__instance__count": 143349,
    "finish__design__instance__area": 34902.5,
    "finish__design__instance__utilization": 0.580362,

Sign-off
========

``signoff run signoff/tern_dss.toml -D work=build/h3_pass1 --out build/signoff/full``
ran every check in both modes. The flow folder is a name of the run, since the
configuration's ``work`` variable points at it. The verdict was SIGNOFF FAIL, and every miss
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - DRC was read on 131 of 651 windows; its 98,089 markers lie in rules that stock
       blocks break too
   * - size, equiv, corners, sdc, constrained, exceptions
     - pass
     - 
   * - slack
     - fail
     - setup -442 ps at SS, hold -113 ps in both modes
   * - clocks
     - fail
     - core_clk port skew 89 ps against 54 ps, clock pin slew 243 ps at TT
   * - electrical
     - fail
     - 366 slew and 23 capacitance misses at SS
   * - parasitics
     - fail
     - 112 nets lose theirs to bracketed names
   * - structure, crossings
     - fail
     - 27 unread AHB inputs and 360 unlisted crossings; both now listed, and one reset synchroniser's first stage feeds logic
   * - gatesim, power, ir
     - fail, error
     - the final netlist drives scan_out outside test, which the bench rejects, so power and the static drop were not measured
   * - rtl
     - fail
     - the RTL has moved on since 7f3ab18
   * - bench, coverage, mutants, goals
     - open, error
     - the workload run misses the egress rate
   * - record
     - error
     - no recorded row yet

Project reports
===============

``make FLOW_WORK=build/h3_pass1 reports`` on the routed database with its extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Report
     - Slow corner
     - Fast corner
     - Limit
     - Result
   * - core_clk skew / insertion
     - 258 / 529 ps
     - 183 / 377 ps
     - 80 / 350 ps
     - fail
   * - lane clocks skew / insertion
     - 15 to 26 / 146 to 150 ps
     - 14 to 20 / 90 to 95 ps
     - 80 / 350 ps
     - pass
   * - hclk skew
     - 24 ps
     - 18 ps
     - 80 ps
     - pass
   * - Gray pointers, worst skew / delay
     - 61 / 144 ps
     - 33 / 76 ps
     - 150 / 900 ps
     - pass
   * - SLVT share
     - 9.6% of 134,843 cells
     - 
     - 28%
     - pass
   * - Starting / final utilisation
     - 53.9% / 58.0%
     - 
     - 54%
     - pass

Each report failed on a spoiled copy (``make report-faults``): a flop clocked from the
core_clk pin gave 475 ps of skew, a first synchroniser stage moved to the far corner gave
670 ps of skew on lane 0's write pointer, and every cell swapped to SLVT gave a share of
100%. The hand-off views (GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF
and SDC) were written by ``make handoff`` from this database.

Fixes that followed
===================

- The sign-off configuration lists the unread AHB inputs and the crossings.
- The M6 to M7 power vias use a cut pitch of 0.34 by 0.08 um. Their spacing rule is not
  among the checked windows of this run, so the change is not yet seen to matter.
- Names without brackets for the scan port buffers and for the clock tree cells and nets
  that took a lane clock's name are written for the stitch and the tree scripts, but no
  run has used them yet, so they are not part of the flow.

Not run or not checked
======================

Power and the static IR drop were not measured, so the bump feed points are untested.
The scan flush and the reset simulation were not run on this layout. The core clock's
skew and insertion limits, setup and hold are missed.
