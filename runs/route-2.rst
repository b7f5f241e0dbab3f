============================================================
route-2: the frozen RTL with the balanced tree, to sign-off
============================================================

The placed database of run ``place-5`` (frozen RTL, commit ``b2b0643``) was taken through
the project's clock trees, global route with the repair hook, detailed routing, fill, the
final report and GDS (eight threads, flow of commit ``1b68503``), then through the full
sign-off run and the project's own reports. Timing was not nearly met at global route
(below); detailed routing was started anyway, because the checks that need a routed,
extracted layout (power, static IR drop, gate-level runs, crossings, parasitics) had never
run on the current RTL, and this pass is there to measure them.

Clock trees
===========

Before the tree, the 205 clock gates moved to the centre of their registers. The tree
clusters 20 flops within 30 um and four clock gates or SRAMs within 50 um, with a buffer
every 30 um. After it, a ``BUFx12`` drives each SRAM clock pin and early ``core_clk``
leaves are padded toward the latest one::

    core_clk drives 3053 flops, 172 clock gates and 22 SRAM clock pins
    Moved 205 clock gates to the centre of their registers
    Buffered 14 SRAM clock pins
    Round 0: 1664 leaf nets from 391.8 to 516.4 ps, 1120 padded toward 476.4 ps
    Round 4: 1664 leaf nets from 464.4 to 516.4 ps, 0 padded toward 476.4 ps
    Inserted 1524 clock pad buffers on core_clk

``scripts/report_clock_tree.tcl`` on ``4_cts.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew SS (ps)
     - Insertion SS (ps)
     - Skew FF (ps)
     - Insertion FF (ps)
   * - core_clk
     - 50.7
     - 507.4
     - 48.1
     - 365.9
   * - lane_clk0 to lane_clk3
     - 26.5 to 63.3
     - 192.8 to 267.7
     - 27.2 to 53.0
     - 138.0 to 195.1
   * - hclk
     - 41.3
     - 252.1
     - 33.8
     - 179.0

The core clock's skew fell from 258 ps (route-1) to 51 ps. Its insertion delay stays at
507 ps against 350 ps: the latest sinks lie in the south-east corner, about 330 um of
clock path from the clock pin at the middle of the north edge.

Repair after the tree
=====================

Setup repair ran its 300 moves in 711 s and took the worst slack from about -230 ps to
-157.0 ps. The worst endpoints are the engines' candidate slot clock gate enables, whose
clock arrives earlier than their registers' clocks::

    final | 2 | 919 | 68 | 20 | 29 | +0.0% | -157.039 | -61851.0 | -55916.5 | 1394 | g_port\[0\].u_fragment_engine.g_candidate\[0\].u_slot_gate.u_icg/ENA

Hold repair stopped at its bound of 8% new buffers in the functional mode, then repaired
the shift paths with ``scan_en`` held at 1::

    [INFO RSZ-0046] Found 15302 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10598 hold buffers.
    Hold repair stopped: RSZ-0060
    [INFO RSZ-0046] Found 1349 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7066 hold buffers.
    tns max -54972.39
    wns max -157.02
    worst slack min -240.40

Global route
============

No overflow, with 26.7% of the resources used. The hook after global route repaired 117
slew and 2 capacitance misses and placed 758 hold buffers before its bound of 0.5%::

    Total          7756807       2074311           26.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1472323 um
    [INFO RSZ-0046] Found 10202 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 758 hold buffers.
    tns max -153898.72
    wns max -225.35
    worst slack min -200.44

The worst hold slack lies on the lane word inputs (``g_lane[0].u_lane_rx.input_q``),
which the PHY launches at the lane clock pin and which the block captures after about
190 to 270 ps of tree.

Detailed route and final report
===============================

Detailed routing took 65 minutes on eight threads at 24 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 53966.
    [INFO DRT-0199]   Number of violations = 9294.
    [INFO DRT-0199]   Number of violations = 0.

The final report, with extracted parasitics::

    "finish__timing__setup__ws": -239.741,
    "finish__timing__setup__tns": -159460,
    "finish__timing__hold__ws": -197.838,
    "finish__design__instance__count": 151839,
    "finish__design__instance__utilization": 0.579042,

Project reports
===============

``make reports`` on ``6_final.odb`` with ``6_final.spef``. The clock report fails for the
core clock at both corners; the Gray pointer and cell reports pass::

    core_clk     17984     356.9     529.4     172.4     566.4    80/350  FAIL   (slow)
    core_clk     17984     243.9     372.0     128.2     397.0    80/350  FAIL   (fast)
    lane_clk0      560     156.2     213.2      57.0     228.1    80/350  pass   (slow)
    hclk           269     168.5     189.8      21.2     202.9      80/-  pass   (slow)
    Every Gray pointer bus meets its skew and delay limits at slow   (worst 49.1 ps, 135.0 ps)
    pass  starting utilisation 53.9% against 54% (within one point)
    info  final utilisation 57.9% in 6_final.odb
    pass  SLVT share 11.5% against at most 28%

The leaf padding balanced the core tree to 51 ps on the platform's clock wire estimate,
and the routed tree spreads by 172 ps: the estimate that served the padding does not hold
after routing, so the next pass must balance on global route parasitics or later.

Sign-off
========

``signoff run signoff/tern_dss.toml --out build/signoff/full --record -j 8`` ran every
check in both modes at the slow, typical and fast corners in 77 minutes::

    SIGNOFF FAIL tern_dss (not signed off): 19 passed; failed: gatesim, crossings, power, ir,
    parasitics, clocks, record; open: rtl, slack, electrical

Of the failed groups, gatesim, crossings, power, parasitics and record failed only on
pending rows whose misses this run cleared, and those rows are gone: the gate-level runs
of the synthesised and final netlists pass now that ``scan_out`` is gated with
``test_mode``, the AHB reset synchroniser's first stage feeds only its second stage, every
net has parasitics, and power was measured for the first time (154.66 mW). The figures
went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, size, design, bench, coverage, mutants, equiv, structure, placement, grid, macros, routing, drc, lvs, corners, sdc, constrained, exceptions
     - pass
     - DRC read on 135 of 672 windows; its 92,157 markers lie in 17 rules that stock blocks break too
   * - slack
     - open
     - setup -240 ps at SS on the candidate slot clock gate enables; hold -112 ps at SS, -100 ps at FF on the lane word inputs
   * - clocks
     - fail
     - 48 of 20,463 clock pins over 60 ps slew at TT (worst 243 ps)
   * - electrical
     - open
     - 32 to 35 pins over the slew limit; nine scan_out ports driven straight by their AND gate
   * - ir
     - fail
     - 3.88% on VDD and 5.28% on VSS against 3%, worst at the lane SRAMs of the west edge
   * - rtl
     - open
     - the layout holds the frozen RTL of ``b2b0643``; 7,189 of 20,650 registers differ from the RTL of ``db4b58b``

Not run or not checked
======================

The scan flush, the four-state reset simulation and the hand-off views were not run on
this layout. The cause of the IR drop at the west edge is not analysed. The current RTL
(``db4b58b``) has no tree or routing yet.
