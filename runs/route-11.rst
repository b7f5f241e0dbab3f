================================================================
route-11: the RTL of c54ed01 with the bounded-tap tree
================================================================

place-12's database (RTL of ``c54ed01``, placed by ``make ci``) went through the tree step
and global route at eight threads with the flow of ``29b27d6`` (the bounded-tap tree of
route-10 with the tap net check's new bounds), in the folder ``build/r15``. It is the
first run of the current RTL past placement and the first of this tree on a placement
other than route-7's.

Tree
====

::

    Placed 171 taps over 881 loads, each with at most 7 loads, 22.6 fF of pins and a 24.0 um square
    Placed root, centre, 4 quadrant buffers, 16 branches and 171 taps
    core_clk: 1431 leaf nets, earliest 255.3 ps, median 289.4 ps, latest 326.9 ps, target 312.9 ps
    core_clk: 31 pads, leaves now from 263.1 to 326.9 ps against a target of 312.9 ps
    Hold repair: 1299 endpoints fail hold, bound 5.92% of 131554 instances
    Hold repair: added 7795 cells, 178 endpoints still fail hold, worst -17.4 ps

Global route
============

No overflow (26.05%). The hook after global route took 20 minutes (61 in route-7)::

    core_clk: 1431 leaf nets, earliest 255.2 ps, median 279.1 ps, latest 310.5 ps, target 296.8 ps
    core_clk: 0 pads, leaves now from 255.2 to 310.5 ps against a target of 296.8 ps
    Before repair: 366 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Hold repair: 148 endpoints fail hold, bound 0.63% of 141381 instances
    Hold repair: added 889 cells, 2 endpoints still fail hold
    tns max -18341.80
    wns max -72.59
    worst slack min -2.76

``scripts/report_clock_tree.tcl`` on the global-route SPEF at SS::

    clock        sinks  earliest    latest      skew insertion    limits  result
    core_clk     18118     237.5     289.2      51.7     309.5    80/350  pass
               earliest at g_port[0].u_fragment_engine.chosen_port_id[4]$_SDFF_PP0_/CLK, latest at u_packet_buffer.u_bank0.u_macro/clk
    lane_clk0      560     121.3     163.3      41.9     177.7    80/350  pass
    hclk           269     161.3     205.1      43.8     221.1      80/-  pass
    Every domain meets its skew and insertion limits at slow

At FF core_clk reads 43.6 ps of skew and 227.5 ps of insertion. The latest sink is an SRAM
of the south row, as the fresh review's F5 expected.

``make tap-nets`` (the same script on the same SPEF) fails::

    clock_tap_56         7      39.4      24.3      28.5  g_port\[0\].u_fragment_engine.u_tracker.u_cells_gate.u_icg FAIL (pin capacitance)
    clock_tap_123        7      35.8      24.3      29.6  clock_group_97 FAIL (pin capacitance)
    171 tap nets: at most 7 loads, 39.6 um of half perimeter and 31.2 ps of slew at a load; 0 balancing pads on them

Every tap net reaches its loads within 31.2 ps of slew at TT, but two carry 24.3 fF of pins
at TT against the tree step's 24 fF bound, because the tree step reads each pin's
capacitance from the first Liberty view it finds, not from TT (review F6). The check stays
as it is and the bound's corner is open.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-10 (RTL ``8e2169f``)
     - route-11 (RTL ``c54ed01``)
   * - Core leaves at the end of the step
     - 258.8 to 317.9 ps
     - 255.2 to 310.5 ps
   * - core_clk skew, insertion at SS
     - 56.6, 317.9 ps
     - 51.7, 309.5 ps
   * - core_clk skew, insertion at FF
     - 49.5, 234.0 ps
     - 43.6, 227.5 ps
   * - Setup WNS, TNS
     - -116.6 ps, -25,119 ps
     - -72.6 ps, -18,342 ps
   * - Hold after repair (failing endpoints, worst)
     - 7, -9.0 ps
     - 2, -2.8 ps
   * - Hold buffers at the tree step, at global route
     - 7,944 + 585, 1,321
     - 7,795, 889
   * - Step time (tree, global route)
     - not comparable
     - 23 min, 37 min

The core tree after global route (buffers red, clock gates blue, sinks grey):

.. image:: ../doc/images/clock_tree_route11.png

Not run
=======

Detailed route, the routed ECO, extraction and sign-off of this layout.
