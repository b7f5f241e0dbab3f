===============================================
place-12: the RTL with packed register arrays
===============================================

The RTL of ``c54ed01`` (register arrays packed so that synthesis keeps their names, and a
late speculative link dropped after its visit) was synthesised and placed by ``make ci``
(``.ci/run`` on a clean clone of that commit, four threads for the sign-off groups, eight
for the flow), and ``make timing-placed`` read the result. The database is kept in
``build/r14``.

Figures
=======

``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk       -41.2
    hclk           289.7
    lane_clk0      653.5
    TNS -633.2 ps, hold WNS -14.6 ps at the fast corner
    Failing core_clk endpoints by unit: 36 in all
      g_port[0].u_port_scheduler -> g_port[0].u_fragment_engine                  16     -41.2
      g_port[1].u_port_scheduler -> g_port[1].u_fragment_engine                  20     -11.6

The floorplan check of the same run::

    pass  starting utilisation 54.1% against 54%
    info  utilisation as placed 53.7%
    pass  52 logic cells of 118052 in the channels, 0.5% allowed

.. list-table::
   :header-rows: 1

   * - Figure
     - place-11 (RTL ``8e2169f``)
     - place-12 (RTL ``c54ed01``)
   * - core_clk worst setup slack
     - -37.8 ps
     - -41.2 ps
   * - core_clk TNS
     - -1,763 ps
     - -633 ps
   * - Synthesised cells
     - 122,238
     - 122,609
   * - Design area with macros, placed
     - 33,871 um2
     - 33,883 um2

The failing paths are the same class as in place-9 to place-11: each starts at a
scheduler's ``current_onu`` register and ends in the engine's builders. Packing the arrays
adds 371 cells, as the flops that were memories before now get their own select logic. The
sign-off rtl check passed on this RTL's synthesised netlist (``signoff run --only rtl`` on
the synthesis result, no register differing); it has not run on a layout.

Not run
=======

No clock tree or routing of this placement yet.
