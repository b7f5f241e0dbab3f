=====================================================
place-8: starter rank for new fragments and free rule
=====================================================

The RTL and flow of commit ``cf50a99`` were synthesised and placed at eight threads by a run
of ``.ci/run`` (``make ci``) on a clean clone of that commit, and
``scripts/report_placed_timing.tcl`` read its ``3_place.odb``. Against place-7 the RTL has
two changes. In the bank arbitration, a new fragment's first read ranks as a starter, which
the engine tells the buffer from a register. The scheduler frees a returned last cell
unless a link read of that very cell is wanted or under way, where it used to hold every
free while any link read was pending.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk         1.8
    hclk           515.0
    lane_clk0      625.3
    lane_clk1      625.3
    lane_clk2      627.4
    lane_clk3      627.4
    TNS 0.0 ps, hold WNS -14.7 ps at the fast corner
    Failing core_clk endpoints by unit: 0 in all

The five worst core_clk endpoints, in ps::

        1.8 g_port[0].u_port_scheduler.drr_next_onu[3] -> g_port[0].u_fragment_engine.context_wanted
        3.1 g_port[0].u_port_scheduler.drr_next_onu[3] -> g_port[0].u_fragment_engine.g_builder[1].next_q[6]
        5.5 g_port[0].u_port_scheduler.drr_next_onu[3] -> g_port[0].u_fragment_engine.g_builder[1].next_q[2]
        5.6 g_port[0].u_port_scheduler.drr_next_onu[3] -> g_port[0].u_fragment_engine.g_builder[1].cell_q[2]
        6.0 g_port[0].u_port_scheduler.drr_next_onu[3] -> g_port[0].u_fragment_engine.g_builder[0].sent_q[4]

.. list-table::
   :header-rows: 1

   * - Figure
     - place-7
     - place-8
   * - core_clk worst setup slack
     - -31.6 ps
     - +1.8 ps
   * - core_clk TNS
     - -745 ps
     - 0 ps
   * - Synthesised cells
     - 121,015
     - 121,443
   * - Placed instances
     - 125,528 (54.0%)
     - 125,527 (54.0%)
   * - Core
     - 307.2 x 204.9 um
     - 307.4 x 204.9 um

The placed core clock meets its period with OCV and uncertainty, well inside the target of
about -54 ps. The scheduler path that limited place-7 (current ONU through the queue table
bypass compare) no longer shows among the worst; the DRR's next ONU into the engine's
context request now leads with under 10 ps to spare, so placement noise of the size seen
between place-6 and place-7 can turn it negative.

The same CI run passed the bench (twelve runs), coverage (98.4% of lines, 97.6% of
branches), mutants (27 of 30, 16 of 20 in control logic), the floorplan and scan check with
its two fault copies, and ``signoff run --early`` on this database.

Not run
=======

No clock tree or routing of this RTL.
