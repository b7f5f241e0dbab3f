===========================================================
route-20: the second round of function repairs, to the tree
===========================================================

The RTL of ``bdb6c15`` (the leaked cell, the express end report, the bank order by need,
the express latency counted from the take of word 0) with the flow of ``05c3d59``, eight
threads, ``build/r28``. Synthesis, floorplan, placement and the clock tree ran; global
routing was not started in this session, so there is no routed figure yet.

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

Not run
=======

Global route, detailed route, the ECO, fill, GDS, sign-off and the reports. The flow of
``05c3d59`` carries the SRAM hold guard of ``1d07748`` (see route-19g), which no routed
layout has yet.
