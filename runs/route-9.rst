============================================================
route-9: route-7's tree with the clock nets on M6 and M7
============================================================

route-7's database after the tree step went through global route with the flow of
``f2b47b9`` at eight threads, in the run folder ``build/r11``. The only change is that
global route puts the clock tree's own nets on M6 and M7 (``set_routing_layers -clock``).
It was judged at global route.

Global route
============

No overflow (26.4%). The balancing and the repairs::

    core_clk: 1408 leaf nets, earliest 243.6 ps, median 277.1 ps, latest 455.1 ps, target 321.3 ps
      late leaf clock_leaf_114_net                       429.9 ps
      late leaf clock_memory_4_net                       455.1 ps
    core_clk: 533 pads, leaves now from 265.0 to 455.1 ps against a target of 321.3 ps
    Before repair: 460 slew and 0 capacitance violations
    After repair: 17 slew and 0 capacitance violations
    Hold repair: 791 endpoints fail hold, bound 2.00% of 143612 instances
    Hold repair: added 4071 cells, 294 endpoints still fail hold
    tns max -17964.48
    wns max -94.34
    worst slack min -137.73

The trunk came faster as the probe had shown: ``clock_quadrant_1_0`` now sees 96.8 ps of
slew at its input (148.0 ps in route-7) and ``clock_tap_4_0`` 101.2 ps (179.0 ps), and the
median leaf moved from 311.6 to 277.1 ps, the 98th percentile from 374.3 to 321.3 ps. The
late tail stayed. The router treats a net that reaches a clock gate as a leaf net, so the
tap nets stayed on M4 and M5 (``clock_tap_4_0_net``: 121 guides on M4, 47 on M5, one on
M6), and ``clock_tap_4_0``'s net of 22 loads and 77.3 fF reaches the gate copy
``clock_gate_split_411``, 30 um away, with 353.9 ps of slew and 106.3 ps of wire delay::

    clock_tap_4_0/Y (BUFx24_ASAP7_75t_SL)          22   77.3   28.3   35.9   191.2
    clock_gate_split_411/CLK                                  353.9  106.3   297.6
    clock_gate_split_411/GCLK (ICGx5_ASAP7_75t_SL)  1    2.0   28.9   32.9   330.5
    clock_leaf_971/Y (BUFx16f_ASAP7_75t_SL)         8    5.8   12.1   19.8   350.6

The net's Steiner route to its 22 loads over a span of 49.8 um half perimeter puts most of
its 77.3 fF behind the path to that gate; the route itself was not read further. Many taps'
farthest loads are the balancing's branch pads (``clock_route_pad_core_clk_*``), which the
balancing at global route puts on the tap nets ahead of gates, and ``clock_tap_0_0``
reaches the lane 0 memory tap 75 um away (review E1).

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-7
     - route-9
   * - Core leaves before balancing, median and 98th percentile
     - 311.6 and 374.3 ps
     - 277.1 and 321.3 ps
   * - Core leaves after balancing
     - 324.3 to 427.3 ps
     - 265.0 to 455.1 ps
   * - Setup WNS, TNS
     - -112.2 ps, -24,501 ps
     - -94.3 ps, -17,964 ps
   * - Hold WNS, failing endpoints
     - -57.9 ps, 141
     - -137.7 ps, 294
   * - Slew violations after repair
     - 0
     - 17

The trunk on M6 and M7 is kept. The late tail comes from the tap nets themselves and their
far loads: the next tree should bound each tap net's span and load (more taps, or a
further level between quadrant and tap), keep the balancing's pads off the tap nets, and
place the lane memory taps at the register span's edge (E1).

Not run
=======

Detailed route and sign-off. The database after global route is kept in ``build/r11``.
