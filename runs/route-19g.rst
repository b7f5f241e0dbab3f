===================================================================
route-19g: route-19's tree globally routed with the SRAM hold guard
===================================================================

A probe of the global-route stage of ``1d07748`` on route-19's tree (``cts-6``, RTL
``2aa744b``), eight threads, ``build/r27g``: the hold repair with an 18 ps hold
uncertainty on the SRAM clock pins and a 3% bound, and a fanout limit of 64 in the slew
repair. It ran global routing only, to judge the two changes. Route-19 had failed hold at
sign-off only on SRAM inputs (23 of bank 0's write data inputs, -5.6 ps at FF), which read
+14.6 ps at its global route, so these inputs lose about 20 ps to extraction against less
than 15 ps elsewhere.

The stage took 13,668 s (3 h 48 min), no overflow, as route-19.

::

    Before repair: 217 slew and 0 capacitance violations
    [INFO RSZ-0035] Found 143 fanout violations.
    [INFO RSZ-0038] Inserted 3971 buffers in 2865 nets.
    After repair: 5907 slew and 0 capacitance violations
    After setup repair: WNS 50.0 ps, 0 endpoints
    Hold repair: 154 endpoints fail hold, 3193 under the 15 ps margin, bound 3.00% of 147381 instances
    Hold repair: added 3556 cells, 0 endpoints still fail hold
    Hold repair: worst hold slack 15.0 ps without the SRAM guard
    Route repeaters: 0 inserted
    max slew
    _183672_/A                            320.00  434.70 -114.70 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Global route
     - route-19
     - route-19g
   * - Slew violations after the slew repair
     - 0
     - 5,907 (worst 434.7 ps)
   * - Hold buffers, bound
     - 2,944, 2% (spent)
     - 3,556, 3% (not spent)
   * - Worst hold slack after the repair
     - +9.9 ps
     - +15.0 ps, SRAM inputs at 25 ps or more with the guard

The hold guard works as meant: every endpoint ends at the 15 ps margin and the SRAM inputs
10 ps above it, within the bound. The fanout limit split 143 nets with 184 more buffers
than route-19 and left thousands of slew violations, so ``a341fff`` takes it out; the
reason was not looked into. Whether the SRAM inputs now meet hold after detailed routing
is known only from a routed run.

.. image:: ../doc/images/tern_dss_route19g.png

Not run: detailed route and everything after it.
