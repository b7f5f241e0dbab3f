===================================================
route-14: setup and hold met at sign-off, slew open
===================================================

The RTL and flow of ``8e9c223`` from synthesis (place-16) to GDS at eight threads,
``build/r21``, and a full sign-off run in a worktree at that commit. Two changes against
route-13, each at the cause that route-13 showed at global route:

- The fragment engine builders' contents registers, apart from the residual words, are
  clocked ungated with their enables. Their gate's enable carried the push and the
  scheduler's head link match, late through two ONU compares, against a gate clock about
  107 ps ahead of the registers'.
- The hold repair after global routing takes its bound from the endpoints under the
  15 ps margin (3,970) instead of those under zero slack, so its bound is 2% of the
  instances.

Placement and tree
==================

place-16 reads -3.1 ps at SS with ideal clocks (TNS -13 ps, 13 endpoints from the port 1
scheduler into the fragment engine), against -27.3 ps for place-15. After the tree and its
hold repair (7,136 and 699 buffers) setup is met.

Global route
============

::

    Took 463 seconds: pin_access
    Took 452 seconds: global_route ... -resistance_aware
    [INFO RSZ-0038] Inserted 1840 buffers in 1415 nets.
    Before setup repair: WNS -55.8 ps, 364 endpoints
    After setup repair: WNS 30.2 ps, 0 endpoints
    Hold repair: 93 endpoints fail hold, 3970 under the 15 ps margin, bound 2.00% of 142439 instances
    Hold repair: added 2849 cells, 0 endpoints still fail hold

Read from the written parasitics, setup is +38.0 ps (worst at the express latency maximum
register) and hold +4.2 ps (scan shift paths into the scheduler's queue entries). No clock
gate enable is among the worst setup paths. Four AO22 inputs of the bank read data
multiplexers read 320.6 to 321.1 ps of slew against 320 ps, behind BUFx6f buffers of the
wire cut, after the timing repairs had moved and loaded them. Global routing took a fifth
of route-13's time (452 s against 2,257 s).

Routed
======

The detailed route took 1 h 36 min at 43.5 GB (violations 52,016, 8,908, 6,681, 196, 1,
0). The routed ECO (swaps only) read::

    Routed: setup WNS 1.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 1.4 ps, 0 endpoints; 8 slew, 0 capacitance violations
    ECO: 0 threshold voltage swaps, 0 cells resized, 0 cells added, 0 nets changed

Detailed routing took 36 ps of setup and 3 ps of hold from the global route figures. The
sign-off run (``build/signoff/r21_full``) reads::

    OPEN  electrical   7 of 13 items passed, 1151 s
            fail slew/func/SS: 8 pins over; worst _138475_/B1 0.3825 ns (at most 0.32), _142846_/A2 0.3824 ns (at most 0.32)
            fail slew/func/TT: 8 pins over; worst _138475_/B1 0.3684 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst _138475_/B1 0.3624 ns (at most 0.32)
    FAIL  slack        36 of 38 items passed, 1155 s
            fail pending/setup/func/*: nothing fails under the pending row tern_dss:slack:setup/func/*: remove the row
            fail pending/hold/*: nothing fails under the pending row tern_dss:slack:hold/*: remove the row
    PASS  lvs          7 of 7 items passed, 1179 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  routing      6 of 6 items passed, 2417 s
    PASS  clocks       40 of 40 items passed, 2572 s
    PASS  rtl          7 of 7 items passed, 3302 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.001906, recorded as -0.029644 (within 0.0214)
    SIGNOFF FAIL tern_dss (not signed off): 25 passed; failed: slack, record; open: electrical
    figures: ... cell_area_um2=19591 wire_length_um=1.1613e+06 power_mw=156.43 period_ns=1.0717 setup_slack_ns=0.001906 hold_slack_ns=0.001407

Setup is met by 1.9 ps and hold by 1.4 ps in both modes at every corner. The record check
fails because setup moved from the last recorded run's -29.6 ps (eco-2) by more than its
2% band. The slack group fails only on the two pending rows, which nothing fails under on this layout; they stay, reworded, because
the current RTL (``48b249e``) has no routed layout yet. The eight slew pins are the read
data multiplexer inputs seen at global route, now at 382.5 ps at SS. The slew repair runs
a second time after the timing repairs since ``a77ba92`` (route-15).

``make reports FLOW_WORK=build/r21`` passes every report and its fault copies::

    core_clk     18102     222.8     274.7      51.8     296.2    80/350  pass   (SS)
    core_clk     18102     157.4     190.7      33.2     204.2    80/350  pass   (FF)
    pass  SLVT share 10.8% against at most 28%
    info  final utilisation 57.2% in 6_final.odb

The lane clocks read 25.5 to 40.4 ps of skew and 150.3 to 177.4 ps of insertion at SS, hclk
38.3 ps, and every Gray pointer bus meets its limits at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - Placed setup (place-15, place-16)
     - -27.3 ps
     - -3.1 ps
   * - Setup at global route after its repair
     - -25.3 ps
     - +38.0 ps
   * - Hold at global route, buffers
     - -12.8 ps, 1,255
     - +4.2 ps, 2,849
   * - Setup at sign-off, SS
     - -10.4 ps, 5 endpoints (58 swaps)
     - met (no swaps)
   * - Hold at sign-off, FF
     - -11.3 ps, 17 endpoints
     - met
   * - Slew pins over at SS
     - 8, worst 338.4 ps
     - 8, worst 382.5 ps
   * - core_clk skew / insertion at SS
     - not run
     - 51.8 / 296.2 ps
   * - SLVT share
     - not run
     - 10.8%

.. image:: ../doc/images/tern_dss_route14.png

Not checked: route-14's RTL lacks the header error change of ``48b249e``, so it is no
release candidate.
