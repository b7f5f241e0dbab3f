==================================================
place-6: the engine's choice worked out in advance
==================================================

The RTL of commit ``db4b58b``, the one change after the RTL freeze, was synthesised and
placed at four threads with the flow of that commit (a copy of ``rtl/`` in its own flow
folder). The engine works its continue-or-preempt choice out for no, one and two words
issued and lets the bank grants pick the result, its candidates sit in a ring of three
slots whose pop moves only a read pointer, and the packet buffer settles each bank's
conflict from the decoded requests. A development placement of a copy that differed only in
comments and local names gave the same figures to the tenth of a picosecond.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk       -60.0
    hclk           314.1
    lane_clk0      655.9
    TNS -2971.6 ps, hold WNS -14.7 ps at the fast corner
    Failing core_clk endpoints by unit: 178 in all
      g_port[1].u_fragment_engine -> g_port[1].u_fragment_engine                 84     -60.0
      g_port[1].u_fragment_engine -> g_port[0].u_fragment_engine                 84     -49.5
      g_port[0].u_port_scheduler -> g_port[0].u_port_scheduler                    5      -3.1
      g_port[1].u_port_scheduler -> g_port[1].u_port_scheduler                    5      -3.0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - core_clk worst setup slack
     - -147.9 ps
     - -60.0 ps
   * - core_clk TNS
     - -100,958 ps
     - -2,972 ps
   * - Failing core_clk endpoints
     - 1,323
     - 178
   * - Synthesised cells
     - 122,059
     - 121,754
   * - Placed instances
     - 127,072 (53.7%)
     - 126,271 (53.6%)
   * - Core and die
     - 307.4 x 205.2 um, 311.7 x 209.5 um
     - 307.5 x 205.2 um, 311.8 x 209.5 um

No candidate slot and no bank address fails now. The worst path is the choice loop itself,
from port 1's read bank through the grant into its own read select; two cells too small
for their wire load (an ``INVx1`` at 102 ps and an ``AO32x1`` at 87 ps) make most of it.
The port 0 free-queue paths at -49.5 ps still hang on port 1's grant. The slack is 6 ps
short of the target of about -54 ps (5.6% of the period against about 5%).

The bench passes all twelve runs on this RTL, coverage is 98.2% of lines and 97.3% of
branches, and 27 of 30 mutants (16 of 20 in control logic) are caught. The new survivor,
``rtl/fragment_engine.sv`` line 1407 (``early_kept`` with one read left), has no test yet.
``scripts/bench_seeds.sh`` gives the same figures as on the frozen RTL for each of 48
seeds.

Not run
=======

No clock tree or routing of this RTL; run ``route-2`` holds the frozen RTL of place-5.
