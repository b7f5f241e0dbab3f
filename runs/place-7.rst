==================================================
place-7: one-hot read banks and banks made ahead
==================================================

The RTL of commit ``43f101a`` was synthesised and placed at eight threads with the flow of
that commit (a copy of ``rtl/`` in its own flow folder). Each engine registers its primary
and second read bank one hot beside the bank number, the packet buffer takes its requests,
conflicts and free banks from those bits, and the engine picks its next bank from the select
index plus zero, one and two, made ahead of the grants. Every one of the twelve bench runs
prints the same lines as on the RTL of ``db4b58b``. An assertion in the packet buffer holds
the one-hot bits to the bank numbers; a copy whose next bank turns the wrong way stops
``test=workload`` on it.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk       -31.6
    hclk           291.1
    lane_clk0      647.6
    lane_clk1      645.7
    lane_clk2      640.0
    lane_clk3      638.9
    TNS -745.3 ps, hold WNS -14.7 ps at the fast corner
    Failing core_clk endpoints by unit: 53 in all
      g_port[1].u_port_scheduler -> g_port[1].u_port_scheduler                   53     -31.6

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - place-7
   * - core_clk worst setup slack
     - -60.0 ps
     - -31.6 ps
   * - core_clk TNS
     - -2,972 ps
     - -745 ps
   * - Failing core_clk endpoints
     - 178
     - 53
   * - Synthesised cells
     - 121,754
     - 121,015
   * - Placed instances
     - 126,271 (53.6%)
     - 125,528 (54.0%)
   * - Core and die
     - 307.5 x 205.2 um, 311.8 x 209.5 um
     - 307.2 x 204.9 um, 311.5 x 209.3 um
   * - Threads
     - 4
     - 8

The placed core clock is now within the target of about -54 ps (2.9% of the period). No
engine or packet buffer path fails. The worst path runs in port 1's scheduler from the
current ONU register through the queue table's read-modify-write bypass compare to the
queue table address, 17 levels with two fanouts of 35 and 39 near its start. In place-6
the same scheduler paths failed by 3 ps only, so this path moves with placement.

The floorplan and scan check passes (nine chains, 20,553 scan flops), and
``signoff run --early`` on ``3_place.odb`` passes lock, placement, exceptions, constrained
and sdc.

Not run
=======

No clock tree or routing of this RTL. Coverage and mutants were not rerun on it by this
record; the commit that adds the record states them.
