==================================================================
flowtime-1: where the global-route stage spends its time
==================================================================

Main's RTL (``5fa662f``) placed by run ``build/r30`` (``3_place.odb`` of 15:16), taken through
the tree stage and global route with the flow now on main (merged at ``bbfbac0``) in
``/var/cache/tern-dss/flowtime_build`` (``r30a`` and the copies ``r30w``, ``r30b``). The tree
stage ran on one thread, pin access and the route on four, every repair process on one.
Route-20 (``build/r28``, eight threads) is the baseline: its global-route stage took 3 h 31
min, of which the hook's repairs took about three hours.

Cause
=====

Every repair move at global route ends in an incremental route of the changed nets
(``updateParasitics``, ``updateDirtyRoutes``). FastRoute then computes the overflow by
walking its set of used routing cells (``getOverflow2D``, ``getOverflow2Dmaze``,
``getOverflow3D``), a ``std::set`` that, in the process that routed the whole design, holds
nearly every cell of the die. ``perf record`` on the running stage:

::

    in-process slew repair:   65.8%  std::_Rb_tree_increment   (under FastRouteCore::run)
    full route, then hold:     50.5%  std::_Rb_tree_increment
    fresh load, then hold:     top symbols _int_malloc 4.2%, sta::Table::findValueOrder2 3.8%
    fresh load, after slew and setup repair, hold:  76.5%  std::_Rb_tree_increment

After a fresh load of the routed database the router rebuilds its routes and edge usage
from the guides, but the set holds only the cells that later incremental routes touch, so
the walk is short until the repairs have rerouted much of the die. The same hold repair on
the balanced snapshot (``5_1_grt_balanced.odb``, hold margin 25 ps, bound 0.3%):

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers
     - Time
     - Rate
   * - fresh load
     - 446
     - 54 s
     - 496 a minute
   * - full ``global_route`` in the session first
     - 449
     - 290 s
     - 93 a minute
   * - one fresh process after its own slew and setup repair (r30a ``5_1_grt_r2``)
     - 2,214
     - about 20 min
     - about 120 a minute

Changes
=======

- The repairs after global routing run in three processes of their own, each loading the
  previous step's database (``flow/global_route_repair.tcl``, ``make grt-repair``): clock
  balance and slew, setup, hold and route repeaters. ORFS's stage ends after the route.
- The clock balance stops a round that has no pads before its legalisation and incremental
  route. On r30 no clock needed a pad, and the six empty rounds took 6 min at global route.
- The tree stage cuts long wires at 80 um with the global-route margins (2,517 buffers in
  2,149 nets, 70 s) and repairs hold to the 15 ps margin with the SRAM guard, its bound
  counted from the endpoints under the margin (11,343 buffers in 445 s, bound 10% not
  reached, 194 endpoints still failing at -31.0 ps with the guard). Global route then met
  1,898 endpoints under the margin and 1,689 long wires, the latter measured along the
  routes, against 4,591 and 2,699 in route-20.

Results
=======

::

    Took 845 seconds: pin_access
    Took 505 seconds: global_route ...
    Total          7761001       2051993           26.44%             0 /  0 /  0
    core_clk round 0: leaves from 253.4 to 301.9 ps, 0 below 244.4 ps, no pads
    [INFO RSZ-0037] Found 1689 long wires.
    [INFO RSZ-0038] Inserted 1964 buffers in 1704 nets.
    Before setup repair: WNS -55.8 ps, 333 endpoints
    After setup repair: WNS 48.4 ps, 0 endpoints
    Hold repair: 80 endpoints fail hold, 1898 under the 15 ps margin, bound 3.00% of 150605 instances
    [INFO RSZ-0032] Inserted 2215 hold buffers.
    Hold repair: worst hold slack 15.0 ps without the SRAM guard
    Route repeaters: 0 inserted
    worst slack max 22.26
    worst slack min 14.49

.. list-table::
   :header-rows: 1

   * - Step
     - route-20 (r28, in the stage, 8 threads)
     - r30, in the stage (4 threads)
     - r30, three processes (1 thread)
   * - Pin access, route
     - 7 + 10 min
     - 14.1 + 8.4 min
     - as before, not run again
   * - ORFS report after the route
     - not recorded
     - about 6 min
     - as before
   * - Clock balance
     - not recorded
     - 6 min, no pads
     - under 1 min
   * - Slew and long wires
     - about 70 min, 3,985 buffers
     - stopped at 18.6 min, 1,530 buffers
     - 10.5 min with load and write, 1,964 buffers
   * - Setup repair
     - short
     - not reached
     - 17.2 min, -55.8 to +48.4 ps
   * - Hold repair and repeaters
     - about 110 min, 4,398 buffers
     - not reached
     - 7.4 min, 2,215 buffers
   * - Hold after repair, without the guard
     - +6.0 ps
     -
     - +15.0 ps, 0 failing
   * - At the end: setup, hold, slew and capacitance
     - setup not recorded, hold +6.39 ps, none
     -
     - +22.26 ps, +14.49 ps (+14.49 with the guard), none

The three repair processes took 35 min on one thread. With pin access and the route as in
route-20 and the ORFS report, the stage would take about an hour at eight threads; the
whole sequence was not run end to end.

Not checked
===========

- ``make route`` from a tree database: the ORFS stage without a post hook followed by
  ``grt-repair`` did not run. The repair processes ran from the balanced snapshot of the
  run with the old hook (``r30w``, the make loop for the first two steps, the hold step by
  hand after a fix of its timing graph), and a later ``make -q`` found the result current.
- Setup lost 26 ps between the end of the setup repair and the end of the stage (hold
  buffers and legalisation). Route-20 recorded no final setup figure at global route, so
  this is not compared; 13 endpoints lie within 50 ps.
- The tree stage with the changes took 43 min on one thread (its hook 1,977 s) against the
  26.5 min on eight in build/r30 (hook 1,171 s), and its final setup read -2.72 ps against 0 on
  placement parasitics. Variant ``r30b`` (tree hold margin 20 ps, 13,607 buffers to its
  10% bound) was built but not routed.
- Detailed routing, the ECO and sign-off did not run, so hold and setup at extraction,
  the SRAM inputs at FF and the added area (59% utilisation at global route) are unknown.
- The per-endpoint comparison of placement and global-route hold slack failed to parse its
  report and gave no figures.
