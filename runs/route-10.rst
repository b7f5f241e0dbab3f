==============================================================
route-10: bounded tap nets, a branch level and SRAM-side nets
==============================================================

place-11's database (RTL of ``8e2169f``, the placement of route-7) went through the tree
step and global route at eight threads with the clock scripts of ``3ca20b3``, in
the folder ``build/s9b/s9b_flow``. Two trees were built: t1 (bounded taps at their loads'
centroids and a branch level) and t2 (t1 with every clock net kept on one side of each
SRAM and the quadrants split at the taps' medians). Each went through global route (g1,
g2). Neither was routed in detail.

Cause
=====

route-9 put the tree's own nets on M6 and M7, but the router treats the tap nets as leaf
nets, because they reach clock gates and registers, and left them on M4 and M5. Its 32
fixed taps carried up to 37 loads over up to 112 um, among them balancing pads hung ahead
of gates, and reached their loads with up to 448 ps of slew at TT (13 of 32 tap nets over
60 ps, measured by ``scripts/report_tap_nets.tcl`` on route-9's global-route SPEF). Gate
copies 430 and 441 drove leaves on both sides of the cell-list RAMs, and those leaves were
route-7's latest.

Fix
===

- The taps' loads are halved until each group fits a 25 um square, carries at most 24 fF
  of pins and lies on one side of every SRAM; each tap is a BUFx24 at the centroid of its
  loads (171 taps, at most seven loads each).
- The taps are split at their median x and each half at its median y into four quadrants,
  and each quadrant buffer drives four branch buffers, which drive the taps. The branch
  nets take the trunk's rule and go to M6 and M7.
- No gate copy, group buffer or leaf net reaches across an SRAM; group buffers are bounded
  to 30 um like gate copies.
- A whole-branch pad goes between the gate or group buffer and its leaves, never on a tap
  net.
- SRAM buffers are grouped by distance within 25 um (review E2), giving 11 memory taps of
  two buffers each, and a memory tap outside its registers' span stands at the span's
  nearest edge (review E1; lane 0's moves from about (8, 35) to (13.9, 71.5) um).

Figures
=======

At the tree step, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core leaves (first, median, target, latest)
     - Hold buffers (ordinary, shift)
     - Endpoints still failing hold
   * - route-7
     - 260.1, 286.1, 307.7, 312.9 ps
     - 10,486, 0
     - 294
   * - t1
     - 269.3, 290.0, 312.5, 335.7 ps
     - 7,429, 677
     - 144
   * - t2
     - 261.8, 288.3, 312.1, 324.0 ps
     - 7,944, 585
     - 173

At global route, on its own parasitics (skew and insertion by ``scripts/report_clock_tree.tcl``
on the global-route SPEF, route-9 measured the same way):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9
     - g1
     - g2
   * - Core leaves before balancing (first, median, 98th, latest)
     - 243.6, 277.1, 321.3, 455.1 ps
     - 254.3, 282.4, 307.6, 385.5 ps
     - 254.6, 280.0, 309.7, 318.9 ps
   * - Core leaves at the end of the step
     - 265.0 to 455.1 ps
     - 256.7 to 384.3 ps
     - 258.8 to 317.9 ps
   * - Balancing pads
     - 533
     - 12
     - 25
   * - core_clk skew, insertion at SS
     - 169.0, 452.3 ps
     - 120.5, 384.4 ps
     - 56.6, 317.9 ps
   * - core_clk skew, insertion at FF
     - 172.9, 379.4 ps
     - 103.3, 291.1 ps
     - 49.5, 234.0 ps
   * - Worst tap-net slew at TT
     - 447.6 ps (13 nets over 60 ps)
     - 30.5 ps
     - 32.7 ps
   * - Clock pins over 60 ps at TT
     - 397
     - not measured
     - 19, all trunk buffer inputs (worst ``clock_quadrant_1_0/A``, 102.4 ps)
   * - Setup WNS, TNS
     - -94.3 ps, -17,964 ps
     - -99.4 ps, -17,326 ps
     - -116.6 ps, -25,119 ps
   * - Hold after repair (failing endpoints, worst)
     - 294, -137.7 ps
     - 13, -38.8 ps
     - 7, -9.0 ps
   * - Hold buffers at global route
     - 4,071
     - 1,153
     - 1,321
   * - Overflow
     - 0
     - 0
     - 0
   * - Step time
     - 92 min
     - 48 min
     - 50 min

g2 brings core_clk within 80 ps of skew and 350 ps of insertion on global-route parasitics
at SS and FF, for the first time since route-4, and hold at global route needs a third of
route-9's buffers.

Open
====

- Setup is 22 ps worse than route-9. The worst paths run from ``queue_fill`` to
  ``g_queue[3].slot_q``: launched at 303.6 ps through ``clock_branch_3``, captured at about
  240 ps on a short branch, with a 1.06 ns data path. The tree's skew is within its limit,
  so these paths need the routed ECO's setup repair or a shorter data path.
- The trunk is now the limit: the centre to quadrant and quadrant to branch stages take
  about 62 and 65 ps at SS, and the 19 trunk buffer inputs over 60 ps at TT are buffer
  inputs, which sign-off's clock pin check did not count in route-7.
- Not run: detailed route, extraction, the routed ECO and sign-off of this tree. The trials
  with tap bounds of 20 fF and 20 um and with eight branches a quadrant were placement
  probes only.
