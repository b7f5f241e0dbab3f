===========================================================
route-20: the second round of function repairs, to the tree
===========================================================

The RTL of ``bdb6c15`` (the leaked cell, the express end report, the bank order by need,
the express latency counted from the take of word 0) with the flow of ``05c3d59``, eight
threads, ``build/r28``. Every stage ran to GDS and sign-off. Sign-off fails only on hold at
the fast corner (3 scan inputs, worst -1.9 ps) and on four rows of ``signoff/pending`` that
route-19 needed and that nothing fails under now.

Synthesis and placement
=======================

Synthesis gives 124,680 cells (route-18: 124,358 on ``2aa744b``), and the placed design
reads 54% utilisation. Synthesis, floorplan and placement took 31 minutes.

::

    Design area 34111 um^2 54% utilization.
    detailed place report_wns
    wns max -36.75
    detailed place report_tns
    tns max -834.17
    Startpoint: g_port[0].u_port_scheduler.current_onu[3]$_SDFFE_PP0P_
    Endpoint: g_port[0].u_fragment_engine.g_builder[1].sent_q[9]$_SDFFE_PP0P_
                                    -36.75   slack (VIOLATED)

The worst placed path is the one that route-18 read at -23.8 ps: the scheduler's current
ONU through the enqueue compare into a builder. The new compares of the speculative links
(head against tail) sit beside it in the same scheduler.

Clock tree
==========

The tree step took 24 minutes. The core tree has 190 taps over 895 loads, each with at
most 7 loads and 24.0 fF of pins, and its leaves lie from 262.7 to 330.8 ps on the
placement estimate. The repair after the tree met setup, and the hold repair spent its
bound as on route-18.

::

    [INFO RSZ-0094] Found 230 endpoints with setup violations.
           0* |  ... |  -73.788 |   -44353.5 |    -6443.2 |    230 | g_port\[0\].u_fragment_engine.g_builder\[1\
        final |       0 |     256 |       15 |      0 |     3 |    +0.0% |    2.705 | ...
    Hold repair: 1269 endpoints fail hold, bound 5.71% of 133379 instances
    Hold repair stopped: RSZ-0060
    Hold repair: added 7615 cells, 172 endpoints still fail hold, worst -28.7 ps
    Shift hold repair: added 705 cells, 0 endpoints still fail hold, worst 3.2 ps

.. image:: ../doc/images/tern_dss_route20_cts.png

The picture shows the floorplan of the tree's database (macros and pins); cells and
wires are not drawn before routing.

Global route
============

Global routing took 3 hours 31 minutes from the tree's database (pin access 7 minutes, the
route itself 10, the slew repair with its 80 um wire cut about 70, the hold repair about
110). The route ended with no overflow in 26.7% of the capacity. ORFS's own report of the
stage (``5_global_route.rpt``) is written before the hook's repairs and reads -64.6 ps,
as route-19's read -46.1 ps at the same point.

The slew repair met every limit with 3,985 buffers in 2,781 nets (route-19g, with a fanout
limit of 64, left 5,907 violations). Setup read -79.0 ps on 282 endpoints before its repair,
worst into engine 0's primary read register, against -83.8 ps on route-19. The threshold
voltage swaps took it to +13.9 ps and the full repair to +50.2 ps at its 50 ps margin.
The hold repair, with the SRAM clock pins given 18 ps of extra hold uncertainty, mended
all 97 failing endpoints and then spent its 3% bound on the 4,591 endpoints inside the
15 ps margin.

::

    Before repair: 353 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Before setup repair: WNS -79.0 ps, 282 endpoints
    After setup repair: WNS 50.2 ps, 0 endpoints
    Hold repair: 97 endpoints fail hold, 4591 under the 15 ps margin, bound 3.00% of 146594 instances
    [INFO RSZ-0032] Inserted 4398 hold buffers.
    Hold repair: added 4398 cells, 0 endpoints still fail hold
    Hold repair: worst hold slack 6.0 ps without the SRAM guard
    Route repeaters: 22 inserted
    tns max 0.00
    wns max 0.00
    worst slack min 6.39

The worst hold slack without the guard is 6.0 ps, where route-19 read 9.9 ps with a 2%
bound and no guard. Route-19 missed hold at sign-off by
up to 5.6 ps on bank 0's write data inputs, which the guard is meant to cover. Whether it
does is known only after detailed routing and sign-off.

.. image:: ../doc/images/tern_dss_route20_grt.png

As on the tree's picture, the picture tool draws the macros and pins of this database but
no cells, and global routes are not wires, so the picture adds nothing over the floorplan.

Detailed route
==============

Detailed routing ran on eight threads with jemalloc in 54 minutes, with a peak of 23.4 GB,
and converged to no violations in its fifth iteration (route-19: 56 minutes).

::

    [INFO DRT-0199]   Number of violations = 55218.
    [INFO DRT-0199]   Number of violations = 10414.
    [INFO DRT-0199]   Number of violations = 8166.
    [INFO DRT-0199]   Number of violations = 275.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1218546 um.
    Total number of vias = 1708021.

The routed ECO (swaps only, the flow's setting) found setup met and three hold endpoints
failing at the fast corner. Their drivers have no slower twin that keeps the setup margin,
so it changed nothing. Fill, GDS and the final report took 15 minutes.

::

    Routed: setup WNS 18.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -1.9 ps, 3 endpoints; 0 slew, 0 capacitance violations
    Hold swaps: 0 cells swapped to a slower twin
    ECO: 0 threshold voltage swaps, 0 cells resized, 0 cells added, 0 nets changed

.. image:: ../doc/images/tern_dss_route20_routed.png

Sign-off
========

``signoff run signoff/tern_dss.toml -D work=build/r28 --out build/signoff/r28_full -j 12
--record`` on main ``713ada5`` (the same RTL and flow) ended in SIGNOFF FAIL after 43
minutes: 23 checks pass, hold is open, and electrical, gatesim, power and IR drop fail only
because their rows in ``signoff/pending``, written for route-19, no longer cover a failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-19
     - route-20
   * - Setup slack, SS
     - +15.1 ps
     - +18.7 ps
   * - Hold slack, FF
     - -5.6 ps (23 endpoints)
     - -1.9 ps (3 endpoints)
   * - Worst slew
     - 335.0 ps at FF, 19 pins over
     - 304.8 ps at SS, none over
   * - Sign-off workload run
     - egress 0.9998, fails
     - passes, latency 15 cycles
   * - Power, TT, test=workload
     - not measured
     - 159.1 mW
   * - IR drop, VDD / VSS
     - not measured
     - 1.83% / 1.60%
   * - Wire length
     - 1,198,520 um
     - 1,218,546 um

::

    fail hold/func/FF: -0.00193 ns (at least 0), g_port[1].u_fragment_engine.read_bank_hot[6]$_SDFFE_PP0P_/QN
         to g_port[1].u_fragment_engine.g_queue[4].slot_q[12]$_DFF_P_/SI; 3 of 43875 endpoints miss, by 0.004598 ns in all
    fail hold/shift/FF: (the same three paths)
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    drop/VDD 1.8267 % (at most 3), 12.8 mV at clock_branch_10 (259.686, 87.21)
    drop/VSS 1.5981 % (at most 3), 11.2 mV at g_lane[0].u_lane_rx.u_buffer_lo.u_macro (5.2, 17.808)
    SIGNOFF FAIL tern_dss (not signed off): 23 passed; failed: gatesim, power, ir, electrical; open: slack

The SRAM guard worked: no SRAM input misses hold. The three misses are scan inputs of
engine 1's queue slots, fed straight from another register's inverted output, which the
hold repair at global route left at +6 ps or less when its 3% bound ran out. The sign-off
mutant draw on this layout keeps five survivors (14, 19, 96, 101, 109), 93.3% of all and
75.0% of the control draw.

