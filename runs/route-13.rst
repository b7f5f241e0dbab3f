===============================================================
route-13: the RTL of 96b097d, routed, with a full sign-off run
===============================================================

The RTL of ``96b097d`` (the word index fix) from synthesis (place-15) through the clock
tree with the flow of ``96b097d``, and global route with the flow of ``8aa07ea``, which
adds the wire cut at 120 um to the repair after global routing. Eight threads,
``build/r20``.

::

    Took 468 seconds: pin_access
    Took 2257 seconds: global_route ... -resistance_aware
    [INFO RSZ-0037] Found 1357 long wires.
    [INFO RSZ-0038] Inserted 1907 buffers in 1439 nets.
    Before setup repair: WNS -32.5 ps, 154 endpoints
    After setup repair: WNS -23.1 ps, 14 endpoints
    Hold repair: 209 endpoints fail hold, bound 0.87% of 144336 instances
    Hold repair: added 1255 cells, 9 endpoints still fail hold
    tns max -226.40
    wns max -25.30
    worst slack min -12.77

The wire cut added 1,907 buffers on 1,439 nets, against 25 nets in route-12's slew repair.
Setup read about as route-12's before its repair (-32.5 ps against -33.4 ps), but the repair
did not reach its margin: the threshold voltage swaps took it to -18.8 ps, and the full
repair then traded the worst path for TNS and ended at -23.1 ps. The worst paths end at
clock gate copies' enables::

    g_port[0].u_port_scheduler.current_onu[6]$_SDFFE_PP0P_/CLK           298.4
    ... two ONU compares (XOR, OR4 trees) ...
    clock_gate_split_621/ENA (ICGx5_ASAP7_75t_SL)                        1219.8
    clock network delay (propagated)                              190.9  1262.6
    slack (VIOLATED)                                                      -17.9

The gate copy's clock arrives 107.5 ps before the launching register's, because the copy
stands above its leaf buffer and its registers, while the scheduler's register is a leaf
late in the tree. Hold missed on scan shift paths into ``g_port[1].u_port_scheduler.active``
(finder register launched at 158.3 ps, capture at 230.5 ps at FF) once the hold repair had
spent its bound of six buffers an endpoint.

route-13 routed
===============

The detailed route (``8aa07ea``) took 1 h 45 min at 44.2 GB, with one violation left from
the eighth iteration to the thirty-first (violations 53,835, 8,978, 7,021, 217, 6, 6, 6,
then 1 until 0). The swaps-only routed ECO then read on its own extraction::

    Routed: setup WNS -26.3 ps, TNS -244.6 ps, 19 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    After threshold voltage swaps: setup WNS -10.4 ps, TNS -41.7 ps, 5 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    Applied 58 threshold voltage swaps

Fill, the final report and the GDS followed, and a full sign-off run in a worktree at
``8aa07ea`` (``build/signoff/r20_full``) read::

    PASS  lvs          7 of 7 items passed, 1010 s
    OPEN  electrical   7 of 13 items passed, 1180 s
            fail slew/func/SS: 8 pins over; worst _142359_/A2 0.3384 ns (at most 0.32), _144347_/A2 0.3384 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 1190 s
            fail setup/func/SS: -0.01036 ns (at least 0), g_port[0].u_port_scheduler.current_onu[6]$_SDFFE_PP0P_/QN to clock_gate_split_621/ENA; 5 of 43774 endpoints miss
            fail hold/func/FF: -0.011254 ns (at least 0), g_port[1].u_port_scheduler.u_finder.second_start_q[3]$_SDFF_PP0_/QN to g_port[1].u_port_scheduler.active[87]$_SDFF_PP0_/SI; 17 of 43742 endpoints miss
    PASS  ir           2 of 2 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 2038 s
    PASS  clocks       40 of 40 items passed, 2620 s
    PASS  rtl          7 of 7 items passed, 2991 s
    PASS  routing      6 of 6 items passed, 3347 s
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 19744, recorded as 19336 (within 387)
    SIGNOFF FAIL tern_dss (not signed off): 25 passed; failed: record; open: slack, electrical

This is the first routed layout of the RTL since ``c54ed01``, and the first with DRC, LVS,
routing, IR drop, the rtl check, gate-level simulation and the clocks group all passing at
once. The router checker's short on ``net18055`` (an M4 pin at (162.6, 23.9) um, found by
eco-4 before its repair) is not seen by sign-off's routing and LVS checks. The three open
classes are the ones read at global route: setup at the builders' contents gate enables,
hold on the scan shift paths into the finder's ``active`` vector, and slew. The eight slew
pins are AO22 inputs of the bank read data multiplexers, driven by BUFx6f buffers that the
120 um wire cut placed (``wire32169`` drives four of them over one net). The record check
fails because the cell area has grown 2.1% since the last recorded run (route-11's eco-2),
mainly by the wire cut's 1,907 buffers.

Fixes, each in route-14 or route-15: the contents registers except the residual words are
clocked ungated (``8e9c223``), the hold bound counts the endpoints under the margin
(``8e9c223``), and slew is repaired a second time after the timing repairs (``a77ba92``).

.. image:: ../doc/images/tern_dss_route13.png
