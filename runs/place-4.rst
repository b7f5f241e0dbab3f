=====================================================
place-4: the engine prepares fragments in two builders
=====================================================

The RTL of commit ``b473114`` (the packet buffer of place-3 and the rewritten fragment
engine) was synthesised and placed at four threads with the flow of commit ``0f0d711``.
The engine now keeps a pending list of committed positions, prepares the successor of each
commit and the offered or next ONU ahead in two builders, and drives its read valid, cell
and bank from flops.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk       -21.2
    hclk           406.5
    lane_clk0      652.5
    lane_clk1      652.8
    lane_clk2      656.8
    lane_clk3      655.4
    TNS -283.3 ps, hold WNS -14.3 ps at the fast corner
    Failing core_clk endpoints by unit: 41 in all
      g_port[0].u_port_scheduler -> g_port[0].u_fragment_engine                  41     -21.2

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - core_clk worst setup slack
     - -15.5 ps
     - -21.2 ps
   * - Failing core_clk endpoints
     - 16
     - 41
   * - Synthesised cells
     - 111,952
     - 122,248
   * - Placed instances
     - 116,498
     - 126,778 (53.7%)
   * - Core from 54% starting utilisation
     - 300.2 x 200.3 um
     - 307.5 x 205.2 um
   * - Bench, test=workload egress
     - 0.9966
     - 0.9998
   * - Bench, test=ready_toggle
     - 0.9907
     - 1.0000

The placed core clock stays inside the target of about 5% of the period (-54 ps). The
worst paths run 21 levels from the scheduler's prefetched next ONU (``drr_next_onu``) into
the stage builder's index, length and bytes-sent registers. The builders, pending list and
larger prefetch queue cost 10,851 cells (9.7%).

A run of ``.ci/run`` on a clean clone of ``0f0d711``, which places the same RTL at eight
threads, gave the same slacks, TNS, 122,248 cells and 126,778 instances, and passed the
floorplan and scan check, its fault copy and ``signoff run --early`` in 39 minutes. The
layout picture in ``doc/images/tern_dss_placed.png`` comes from that database.

Not run
=======

No clock tree, routing or extraction. Hold is read with ideal clocks. The synthesised cell
count is above the limit of 96,000 cells.
