=========
Run table
=========

Each row is one run of the flow. Slack is the worst setup slack of the slow corner over
all clocks and path groups, and TNS its sum, both with OCV and uncertainty and placement
parasitics. Hold is the worst hold slack at the fast corner. Area is the standard cell
area with taps and buffers, macros not included.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 12 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-0``
     - ``b3ba0f2`` with 16 express queues
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 32,081 with macros, 123,102 cells
   * - ``place-1``
     - ``bff1c42``
     - detailed placement
     - -671.0
     - -1,806,536
     - 15.4
     - not routed
     - not routed
     - 16,426, 119,297 instances
   * - ``place-2``
     - ``7f3ab18``
     - detailed placement
     - -335.4
     - -239,082
     - -14.2 (ideal clocks)
     - not routed
     - not routed
     - 16,135, 116,780 instances
   * - ``place-3``
     - ``3680a36``
     - detailed placement
     - -15.5
     - -223.7
     - -14.5 (ideal clocks)
     - not routed
     - not routed
     - 16,162, 116,498 instances
   * - ``place-4``
     - ``b473114``, flow of ``0f0d711``
     - detailed placement
     - -21.2
     - -283.3
     - -14.3 (ideal clocks)
     - not routed
     - not routed
     - 17,634, 126,778 instances
   * - ``cts-1``
     - ``7f3ab18``
     - clock tree, stopped in hold repair
     - about -155 after bounded repair
     - 
     - -267.8 on bank write data
     - not routed
     - not routed
     - 3.7% added in hold repair
   * - ``route-1``
     - ``7f3ab18`` layout
     - GDS and full sign-off
     - -442.1
     - -584,080
     - -112.7
     - 0
     - 0
     - 18,633, 143,349 instances
   * - ``place-5``
     - ``b2b0643``, frozen RTL
     - detailed placement
     - -147.9
     - -100,958
     - -14.7 (ideal clocks)
     - not routed
     - not routed
     - 17,626, 127,072 instances
   * - ``place-6``
     - ``db4b58b``
     - detailed placement
     - -60.0
     - -2,972
     - -14.7 (ideal clocks)
     - not routed
     - not routed
     - 17,532, 126,271 instances
   * - ``place-7``
     - ``43f101a``
     - detailed placement
     - -31.6
     - -745
     - -14.7 (ideal clocks)
     - not routed
     - not routed
     - 17,499, 125,528 instances
   * - ``place-8``
     - ``cf50a99``
     - detailed placement
     - +1.8
     - 0
     - -14.7 (ideal clocks)
     - not routed
     - not routed
     - 17,449, 125,527 instances
   * - ``route-2``
     - ``b2b0643`` layout, flow of ``1b68503``
     - GDS and full sign-off
     - -239.7
     - -159,460
     - -197.8
     - 0
     - 0
     - 20,261, 151,839 instances
   * - ``place-9``
     - ``cf50a99``, flow of ``65e4ec7`` (fixed outline)
     - detailed placement
     - -41.6
     - -2,366
     - -14.4 (ideal clocks)
     - not routed
     - not routed
     - 17,447 with the fixed core
   * - ``place-10``
     - ``cf50a99``, flow of ``abf95c6`` (scan_out buffers, bump checkerboard)
     - detailed placement
     - -22.8
     - -287
     - -14.6 (ideal clocks)
     - not routed
     - not routed
     - 17,449
   * - ``place-11``
     - ``8e2169f``
     - detailed placement
     - -37.8
     - -1,763
     - -14.9 (ideal clocks)
     - not routed
     - not routed
     - 17,601, 122,238 cells
   * - ``place-12``
     - ``c54ed01``
     - detailed placement (in ``make ci``)
     - -41.2
     - -633
     - -14.6 (ideal clocks)
     - not routed
     - not routed
     - 17,617, 122,609 cells
   * - ``place-13``
     - ``32f20da`` (RTL), flow of ``ddb799a``
     - detailed placement (``make place``, four threads)
     - -37.4
     - -483
     - -14.9 (ideal clocks)
     - not routed
     - not routed
     - 17,692, 122,790 cells
   * - ``place-14``
     - ``d90951a`` (RTL), flow of ``9891537``
     - detailed placement (eight threads, ``build/r19``)
     - -18.5
     - -265
     - -15.0 (ideal clocks)
     - not routed
     - not routed
     - 17,652, 122,793 cells
   * - ``place-15``
     - ``96b097d`` (RTL), flow of ``96b097d``
     - detailed placement (eight threads, ``build/r20``)
     - -27.3
     - -716
     - -14.8 (ideal clocks)
     - not routed
     - not routed
     - 17,687, 123,356 cells
   * - ``place-16``
     - ``8e9c223`` (RTL), flow of ``8e9c223``
     - detailed placement (eight threads, ``build/r21``)
     - -3.1
     - -13
     - -14.9 (ideal clocks)
     - not routed
     - not routed
     - 17,641, 123,143 cells
   * - ``place-17``
     - ``48b249e`` (RTL), flow of ``48b249e``
     - detailed placement (eight threads, ``build/r22``)
     - -3.7
     - -27
     - -14.5 (ideal clocks)
     - not routed
     - not routed
     - 17,597, 122,547 cells
   * - ``route-3``
     - ``8e2169f``, flow of ``9851ee3``
     - global route
     - -99.0
     - -16,529
     - -144.2 (global-route parasitics, after bounded repair)
     - 0
     - not routed
     - see runs/route-3.rst
   * - ``route-4``
     - ``8e2169f``, flow of ``da2831b``
     - global route (detailed route stopped out of memory)
     - -78.6
     - -8,116
     - -16.9 (global-route parasitics, 11 endpoints after bounded repair)
     - 0
     - not routed
     - see runs/route-4.rst
   * - ``cts-5``
     - ``8e2169f``, flow of ``f1ec27a``
     - clock tree
     - +1.4 (placement estimate)
     - 0
     - -27.1 (placement estimate, 187 endpoints)
     - not routed
     - not routed
     - see runs/cts-5.rst
   * - ``route-5``
     - ``8e2169f``, flow of ``f1ec27a`` (tree, global route) and ``48791f9`` (detailed route)
     - detailed route, fill and a full sign-off run (no ECO)
     - -141.2 (global-route parasitics)
     - -44,466
     - -24.2 (global-route parasitics, 45 endpoints after bounded repair)
     - 0
     - 39 router violations, 47 width markers and 10 M5 bends, all on the trunk nets (full sign-off run, SIGNOFF FAIL)
     - see runs/route-5.rst
   * - ``route-6``
     - ``8e2169f``, flow of ``3537d4c``
     - global route (stopped there)
     - -105.6 (global-route parasitics)
     - -13,995
     - -117.9 (global-route parasitics, 193 endpoints after bounded repair)
     - 0
     - not routed
     - see runs/route-6.rst
   * - ``route-7``
     - ``8e2169f``, flow of ``134929a``
     - detailed route, fill and a full sign-off run (no ECO)
     - -112.2 (global-route parasitics); -131.9 routed and extracted
     - -24,501; -34,150 routed
     - -57.9 (global-route parasitics, 141 endpoints); -60.1 routed, 119 endpoints
     - 0
     - deck clean; one short of a router patch with a VSS via (SIGNOFF FAIL)
     - see runs/route-7.rst
   * - ``route-9``
     - ``8e2169f``, route-7's tree, global route of ``f2b47b9``
     - global route
     - -94.3 (global-route parasitics)
     - -17,964
     - -137.7 (global-route parasitics, 294 endpoints after bounded repair)
     - 0
     - not routed
     - see runs/route-9.rst
   * - ``route-10``
     - ``8e2169f``, route-7's placement, clock scripts of ``3ca20b3``
     - global route
     - -116.6 (global-route parasitics)
     - -25,119
     - -9.0 (global-route parasitics, 7 endpoints after bounded repair)
     - 0
     - not routed
     - see runs/route-10.rst
   * - ``route-11``
     - ``c54ed01``, place-12, flow of ``29b27d6``
     - detailed route, fill, GDS, full sign-off
     - -95.0 (sign-off, routed and extracted; -72.6 at global route)
     - -19,166
     - -3.6 (sign-off, 4 endpoints)
     - 0
     - pass (sign-off)
     - see runs/route-11.rst
   * - ``eco-1``
     - ``8e2169f``, route-7's routed database, ECO of ``51383c0``
     - routed ECO, fill, GDS
     - -73.9 (the ECO's own extraction)
     - -2,120
     - -11.3 (the ECO's own extraction, 34 endpoints)
     - 0
     - router's checker: no short
     - see runs/eco-1.rst
   * - ``eco-2``
     - ``c54ed01``, route-11's routed database, ECO of ``28e9704``
     - routed ECO (threshold voltage swaps only), fill, GDS, full sign-off
     - -29.6 (sign-off)
     - -463
     - -3.6 (sign-off, 4 endpoints)
     - 0
     - pass (sign-off)
     - see runs/eco-2.rst
   * - ``route-12a``
     - ``32f20da``, place-13, flow of ``fc9cac0``
     - tree, global route
     - -957.7 (global route, one detoured net)
     - -18,925
     - +1.2 (global route, after 350 buffers)
     - 0
     - not routed
     - see runs/route-12.rst
   * - ``eco-3``
     - ``c54ed01``, route-11's routed database, ECO of ``9891537``
     - routed ECO with new cells, full detailed route (routing lost at a check)
     - +5.2 (the ECO's estimate before routing)
     - 0
     - 19 hold buffers on the estimate
     - 0
     - router: 0 violations; checker: one flagged pin
     - see runs/eco-3.rst
   * - ``route-12``
     - ``d90951a``, place-14, flow of ``bfa9346``
     - tree, global and detailed route, swaps-only ECO (7 swaps), fill, GDS, partial sign-off
     - met (sign-off; -1.3 before the swaps; +27.6 at global route after its repair)
     - 0
     - -6.9 (sign-off, 8 endpoints)
     - 0
     - router: 0 violations; DRC not run
     - see runs/route-12.rst
   * - ``route-13``
     - ``96b097d``, place-15, flow of ``8aa07ea``
     - tree, global and detailed route, swaps-only ECO (58 swaps), fill, GDS, full sign-off
     - -10.4 (sign-off, 5 endpoints; -26.3 before the swaps; -25.3 at global route)
     - -42
     - -11.3 (sign-off, 17 endpoints)
     - 0
     - pass (sign-off)
     - see runs/route-13.rst
   * - ``eco-4``
     - ``96b097d``, route-13's routed database, ECO of ``8aa07ea``
     - routed ECO with new cells; full reroute stopped in its first iteration
     - +5.3 (the ECO's estimate before routing)
     - 0
     - 57 hold buffers on the estimate
     - 0
     - not routed
     - see runs/eco-4.rst
   * - ``route-14``
     - ``8e9c223``, place-16, flow of ``8e9c223``
     - tree, global and detailed route, swaps-only ECO (no swaps), fill, GDS, full sign-off
     - met (sign-off; +1.9 routed on the ECO's extraction; +38.0 at global route)
     - 0
     - met (sign-off; +1.4 routed; +4.2 at global route after 2,849 buffers)
     - 0
     - see runs/route-14.rst
     - see runs/route-14.rst
   * - ``route-15``
     - ``48b249e``, place-17, flow of ``a77ba92``
     - tree, global route
     - +23.4 (global route, after its setup repair; -25.7 before)
     - 0
     - +6.5 (global route, after 2,838 buffers)
     - 0
     - not routed
     - see runs/route-15.rst
   * - ``route-16``
     - ``48b249e``, route-15's tree, flow of ``c9a266f`` with an 80 um wire cut
     - global route
     - +23.4 (global route, after its setup repair; -25.7 before)
     - 0
     - +6.5 (global route, after 2,880 buffers)
     - 0
     - not routed
     - see runs/route-16.rst
   * - ``route-17``
     - ``48b249e``, route-15's tree, flow of ``c5646f0``
     - global and detailed route, swaps-only ECO (no swaps), fill, GDS, full sign-off (recorded)
     - met (sign-off; +5.1 routed on the ECO's extraction; +50.0 at global route)
     - 0
     - -1.9 (sign-off, FF, one SRAM write data input; +6.5 at global route after 2,881 buffers)
     - 0
     - pass (sign-off)
     - see runs/route-17.rst
   * - ``place-18``
     - ``f89793a`` (lane and admission repairs only)
     - placement
     - -4.7 (worst at the queue table)
     - -17.5
     -
     -
     -
     - not recorded
   * - ``route-18``
     - ``2aa744b``, flow of ``2aa744b``
     - placement, tree, global route (0 overflow after 59 minutes) and its slew repair; stopped in the setup repair
     - -23.8 placed (14 endpoints), +1.3 after the tree's repair, -65.3 at global route before its setup repair (342 endpoints)
     - -323.0 placed, 0 after the tree
     - -30.2 after the tree (259 endpoints, bound spent); no global-route figure
     - 0
     - not routed
     - see runs/route-18.rst
   * - ``cts-6``
     - ``b1ea9e1`` on route-18's placement (trunk and branch nets without the double-spacing rule)
     - tree
     - +1.3 after the tree's repair
     - 0 after the tree
     - -30.2 after the tree (259 endpoints, bound spent)
     -
     - not routed
     - see runs/route-18.rst
   * - ``route-19``
     - ``2aa744b``, cts-6's tree, flow of ``2c6e605``
     - global and detailed route, ECO (three swaps), fill, GDS, full sign-off (recorded)
     - +15.1 (sign-off, SS; -6.3 routed before the ECO; +50.0 at global route after the repair, -83.8 before it)
     - 0
     - -5.6 (sign-off, FF, 23 SRAM write data inputs of bank 0; +9.9 at global route after 2,944 buffers)
     - 0
     - pass (sign-off)
     - see runs/route-19.rst
   * - ``route-19g``
     - ``2aa744b``, cts-6's tree, flow of ``1d07748``
     - global route only, with the SRAM hold guard and a fanout limit of 64
     - +50.0 at global route after the repair
     -
     - +15.0 at global route after 3,556 buffers (3% bound not spent)
     - 0
     - not routed
     - see runs/route-19g.rst
   * - ``route-20``
     - ``bdb6c15``, flow of ``05c3d59``
     - global and detailed route, ECO (no change), fill, GDS, full sign-off (recorded)
     - +18.7 (sign-off, SS; +50.2 at global route after the repair, -79.0 before it)
     - 0
     - -1.9 (sign-off, FF, 3 scan inputs; +6.0 at global route after 4,398 buffers)
     - 0
     - pass (sign-off)
     - see runs/route-20.rst
   * - ``eco-5``
     - ``bdb6c15``, route-20's routed database, ECO with new cells and a full reroute
     - routed ECO, fill, GDS, full sign-off
     - +13.8 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF, after 8 hold buffers)
     - 0
     - fail (sign-off: 28 routed shapes missing from the GDS, M2, M3 and V1 markers)
     - see runs/eco-5.rst
   * - ``flowtime-1``
     - ``5fa662f``, placement of ``build/r30``, flow of ``bbfbac0``
     - tree stage and global route, the repairs after global routing one step a process
     - +22.3 at global route after the repairs (-55.8 before the setup repair)
     - 0
     - +14.5 at global route after 2,215 buffers (+15.0 without the SRAM guard)
     - 0
     - not routed
     - see runs/flowtime-1.rst
