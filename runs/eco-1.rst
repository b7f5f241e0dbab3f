=====================================
eco-1: the routed ECO of route-7
=====================================

The routed ECO (``flow/eco_route.tcl``) ran for the first time to its reroute on route-7's
routed database (``build/r10``, RTL of ``8e2169f``) at eight threads, with the flow of
``51383c0``, whose short check and retries came from the first two attempts below.

Short check
===========

The router's checker, run over the die in 40 um tiles, found route-7's one short (the one
that sign-off had found) and nothing else, so the check fails on a bad input::

    Before the ECO: 48 tiles checked, 1 shorts, signal nets: _045829_

A single check of the whole die took more than 46 GB before it was stopped; a 40 um tile
takes about 11 GB and 20 s, and the 48 tiles about 10 minutes.

Repair
======

Timed on the ECO's own extraction at SS (setup) and FF (hold)::

    Routed: setup WNS -131.9 ps, TNS -34158.3 ps, 913 endpoints; hold WNS -60.1 ps, 120 endpoints; 6 slew, 0 capacitance violations
    core_clk round 0: leaves from 284.0 to 394.7 ps, 53 below 288.7 ps, 22 branch and 8 leaf pads
    core_clk round 5: leaves from 284.4 to 394.7 ps, 9 below 288.7 ps, 9 branch and 0 leaf pads
    [INFO RSZ-0038] Inserted 18 buffers in 18 nets.
    final |       0 |     663 |        0 |      2 |    21 |    +0.0% |  -32.164 |   -40949.7 |     -220.2 |     26 | clock_gate_split_486/ENA
    [INFO RSZ-0051] Resized 663 instances: 22 up, 0 up match, 0 down, 641 VT
    [INFO RSZ-0032] Inserted 847 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    ECO: legalised with 137520 cells locked, up to 10456 new, resized or fixed cells
    ECO added 943 cells and changed 3400 nets
    Rerouting 1 nets of the router's shorts: _045829_

The balancing lifted the early leaves but cannot move the latest leaf (394.7 ps, behind
``clock_tap_4_0``). Setup repair took the worst slack from -131.9 to -32.2 ps, mostly by
moving 641 cells to SLVT, and hold repair ended at its bound of 847 buffers with every
endpoint at +7.9 ps or better against its 15 ps margin. New nets are timed on the
placement estimate until they are routed (EST-0027), so these figures are estimates.

Detailed route
==============

The ECO's detailed route walks the whole die in each iteration, as the first routing does,
and peaks at the same 44.8 GB: it is no cheaper than a full route's later iterations.

Attempt 1 (three resumes allowed) stopped twice with DRT-1231, each time on a scan enable
pin of a register that the ECO had not touched::

    [ERROR DRT-1231] Pin g_port\[1\].u_fragment_engine.u_tracker.frame_cells\[104\]$_SDFFE_PP0P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 13784.
    [INFO DRT-0199]   Number of violations = 6423.
    [ERROR DRT-1231] Pin u_packet_buffer.g_engine\[1\].second_q\[96\]$_DFF_P_/SE does not have access point

The router raises DRT-1231 when none of a pin's access points lies in the worker that holds
the net's old wire. Each retry removes that net's wire and resumes from the routing so far,
but restarts the iteration count, so each stop costs part of an iteration and pin access
(about 20 minutes). The first attempt allowed three and was stopped in its third.

Attempt 2 ran pin access before detailed routing to find pins without a preferred access
point in advance. It found none, and the detailed route that followed started from about
two million violations (the separate pin access left the router without the routed wires),
so it was stopped and the step was taken out again.

Attempt 3 is the run of this record. It met both stops again at the same points, resumed
after each, and its last call ran to the router's 64th iteration::

    [INFO DRT-0199]   Number of violations = 14222.
    [INFO DRT-0199]   Number of violations = 6835.
    [INFO DRT-0199]   Number of violations = 6676.
    [INFO DRT-0199]   Number of violations = 6431.
    [INFO DRT-0199]   Number of violations = 6423.
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 6423.

From the fourth iteration on, each took no time at all, and the count stayed at 6,423,
the count at which the previous call had stopped. Its report lists 2,925 shorts, 2,222 EOL
keep-out and 598 spacing markers among them. The router's own checker, run over the
whole die in tiles right after, found no short::

    After ECO routing round 1: 48 tiles checked, 0 shorts, signal nets:
    After ECO: setup WNS -73.9 ps, TNS -2120.3 ps, 75 endpoints; hold WNS -11.3 ps, 34 endpoints; 21 slew, 4 capacitance violations
    [INFO ANT-0002] Found 0 net violations.

The checker keeps only shorts, so this said nothing about the other markers; sign-off's
DRC below shows that they stand. The detailed route of attempt 3 took about
1 h 45 min over its three calls, the whole ECO 2 h 19 min.

.. list-table::
   :header-rows: 1

   * - Figure (the ECO's own extraction)
     - route-7 routed
     - after the ECO
   * - Setup WNS, TNS, endpoints at SS
     - -131.9 ps, -34,158 ps, 913
     - -73.9 ps, -2,120 ps, 75
   * - Hold WNS, endpoints at FF
     - -60.1 ps, 120
     - -11.3 ps, 34
   * - Slew, capacitance violations
     - 6, 0
     - 21, 4
   * - Router shorts (router's checker)
     - 1
     - 0

Setup and hold came out worse than the repair's estimates (-32.2 and +7.9 ps), because the
new nets were routed longer than their placement estimate, and the rerouted nets added 15
slew and 4 capacitance violations. A second repair round on the extracted result would
need another whole-die reroute.

Sign-off
========

After fill, the final report and GDS, ``signoff run --only drc,routing,lvs --out
build/signoff/r10_eco -D work=build/r10`` (twelve jobs) read::

    FAIL  lvs          6 of 8 items passed, 221 s
            fail gds/wires: 28 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 56.277 um, on M2 at 91.776 89.685 um, ...
            fail pending/shorts: nothing fails under the pending row tern_dss:lvs:shorts: remove the row
    FAIL  drc          2 of 9 items passed, 698 s
            fail rule/M2.S.6: 611 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 3780 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 37538 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances ...
            fail rule/M2.S.2: 2 ..., rule/M4.S.2: 2 ...
            note: the deck ran on 135 of the die's 672 windows; --seed draws others

The short is gone (LVS finds none), but the layout breaks the deck in thousands of places
that route-7 passed, and 28 database shapes on M2 are missing from the GDS. The router's
6,423 markers stood: its later iterations never worked on them, and
its own checker, which keeps only shorts here, did not show the rest. Whether the via
enclosure markers come from the routing or from the GDS stream (the final DEF is 97 MB
against route-7's 183 MB) was not examined. eco-1's layout is not usable; route-7 stays
the best routed layout of ``8e2169f``.

The routing group of the same run::

    FAIL  routing      5 of 24 items passed, 1412 s
            fail rules/Min_Area/M2: 32884 in .../routing/violations.txt: _000008_ at 184.293 158.409 um, ...
            fail rules/Corner_Spacing/M3: 11995 ...
            fail rules/Corner_Spacing/M4: 3053 ... VSS and _015882_ at 196.788 132.324 um, ...
            fail rules/Corner_Spacing/M2: 1797 ...
            fail rules/Corner_Spacing/M5: 198 ...

route-7 passed these rules. The 32,884 minimum-area markers on M2 point at the router's
minimum-area patches, which the stopped and resumed calls may have dropped, rather than at
the new cells alone; this was not examined.

The layout after the ECO, fill and GDS:

.. image:: ../doc/images/tern_dss_eco1.png

Open
====

- Resuming after DRT-1231 makes the router's later iterations idle while 6,423 of its
  markers stand, and the layout then fails DRC by thousands of markers. The ECO must stop
  on such an end (a marker count above zero after detailed routing), and the cause of the
  stops (access points of untouched registers moving out of the worker that holds their
  old wire) is not removed.
- The short check keeps only shorts, so it cannot stand in for DRC.
- The ECO's detailed route costs as much as the first one (44.8 GB peak, 17 to 20 minutes
  an iteration), so a routed ECO adds about two hours to ``make signoff``.
