======================================================
route-4: the fourth core clock tree, to global route
======================================================

Placement place-11 (RTL of ``8e2169f``, the database of route-3) went through the clock
tree and global route with the flow of ``da2831b`` at eight threads. Detailed routing
(flow of ``463320b``) was stopped by the kernel for want of memory, as described below, so
nothing of this run is routed or signed off. The fourth tree attempt keeps cts-3's structure and
changes three things, each from a cause read in cts-3:

* A core clock gate whose registers spread over more than 30 um is copied once for each
  cluster of its registers, with the same enable and scan enable. cts-3's picture showed
  gates whose registers the placer had put 100 um apart, and their leaves were the latest.
  The 172 core gates became 673.
* Leaves are padded toward the 98th percentile of the leaf arrivals, not toward the single
  latest leaf mean, which had raised the whole tree of cts-3 to 454 ps. A branch whose
  leaves all lie more than 50 ps below gets one pad ahead of its gate or group buffer.
* Leaves are balanced on the placement estimate right after the tree, so that the hold
  repair after the tree sees a balanced tree, and again on global-route parasitics.
  The pads go in by ``insert_buffer``, which keeps the resizer's parasitics consistent
  (cts-3's pads by odb stopped the repair after global route with EST-0104).

The lane and bus gates' nets are now listed for the tree builder, which had left each
lane descrambler's gate driving its registers unbuffered (the 353 ps clock slew of cts-3).

After the tree
==============

From the tree step's log::

    core_clk: 3187 ungated registers, 172 clock gates, 22 SRAM clock pins
    Split clock gates into 501 more copies, 673 gates in all
    Placed 64 group buffers and 1254 leaf buffers
    core_clk: 1276 leaf nets, earliest 218.6 ps, median 257.3 ps, latest 286.9 ps, target 279.9 ps
    core_clk round 1: leaves from 231.1 to 286.9 ps, 0 below 229.9 ps, 0 branch and 0 leaf pads
    Added 1844 lane delay stages
        final |       2 |     244 |       76 |      2 |    12 |    +0.0% |    0.086 |   -40757.0 |        0.0 |      0 | clock_gate_split_304/ENA
    Hold repair: added 10474 cells, 387 endpoints still fail hold, worst -30.0 ps
    Shift hold repair: added 994 cells, 0 endpoints still fail hold, worst 15.0 ps

``scripts/report_clock_tree.tcl`` on ``4_cts.odb`` (placement estimate)::

    clock        sinks  earliest    latest      skew insertion    limits  result
    core_clk     18118     240.4     317.0      76.6     344.5    80/350  pass   (SS)
    core_clk     18118     176.5     253.9      77.3     276.1    80/350  pass   (FF)
    lane_clk0      560     158.8     237.3      78.5     253.0    80/350  pass   (SS)
    hclk           269     171.6     230.6      59.0     249.3      80/-  pass   (SS)

The picture of the tree (``doc/images/clock_tree_route4_cts.png``) shows the gate copies
beside their register clusters; the long lines to the south run from the taps to the
buffers beside the SRAM clock pins.

Global route
============

No overflow (26.4% of the resources used, M2 39.2% the most). The balancing on
global-route parasitics::

    core_clk: 1276 leaf nets, earliest 240.3 ps, median 274.0 ps, latest 403.3 ps, target 328.1 ps
    core_clk round 0: leaves from 240.3 to 403.3 ps, 769 below 278.1 ps, 453 branch and 27 leaf pads
    core_clk round 1: leaves from 249.4 to 327.7 ps, 501 below 278.1 ps, 264 branch and 46 leaf pads
    core_clk round 5: leaves from 278.1 to 321.4 ps, 0 below 278.1 ps, 0 branch and 0 leaf pads
    Inserted 1087 clock pad buffers on core_clk after global route

The latest leaves of the first measurement (about 400 ps, all below ``clock_tap_4_0``,
whose net spans 35 x 100 um down to the SRAM row, for the three traced) read 328 ps or less once the first
round's incremental route had rerouted that tap net. A lone run of the first global
route (``build/x2``) gave the same leaves at 378 to 415 ps, so the first route of that net, not the
padding, made them late. The lane trees and ``hclk`` needed no pads.

The repair after it::

    Before repair: 423 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Hold repair: 237 endpoints fail hold, bound 0.98% of 144928 instances
    Hold repair: added 1423 cells, 11 endpoints still fail hold
    tns max -8115.83
    wns max -78.58
    worst slack min -16.87

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-3
     - route-4
   * - core_clk setup WNS (TNS)
     - -99.0 ps (-16,529 ps)
     - -78.6 ps (-8,116 ps)
   * - Hold WNS, endpoints failing after repair
     - -144.2 ps, 1,356
     - -16.9 ps, 11
   * - Hold buffers after the tree and at global route
     - 10,413 and 2,852
     - 10,474 and 1,423
   * - Slew and capacitance after repair
     - 3 and 0
     - 0 and 0

Clock report after global route
===============================

``scripts/report_clock_tree.tcl`` on ``5_1_grt.odb`` with the global-route parasitics that
the repair step writes (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``)::

    clock        sinks  earliest    latest      skew insertion    limits  result
    core_clk     18118     250.4     299.2      48.9     321.1    80/350  pass   (SS)
    core_clk     18118     173.0     227.6      54.6     243.8    80/350  pass   (FF)
    lane_clk0      560     154.2     210.9      56.7     224.2    80/350  pass   (SS)
    lane_clk1      560     138.4     184.2      45.7     196.0    80/350  pass   (SS)
    lane_clk2      560     138.9     178.2      39.3     189.2    80/350  pass   (SS)
    lane_clk3      560     147.0     184.1      37.1     195.4    80/350  pass   (SS)
    hclk           269     168.6     211.5      42.9     227.9      80/-  pass   (SS)

.. list-table::
   :header-rows: 1

   * - core_clk after global route
     - cts-3 (place-10)
     - route-4 (place-11)
   * - Skew at SS / FF
     - 81.0 / 75.5 ps
     - 48.9 / 54.6 ps
   * - Insertion at SS / FF
     - 454.1 / 331 ps
     - 321.1 / 243.8 ps
   * - Pads after global route
     - 6,108
     - 1,087
   * - Gates
     - 172
     - 673

This is the first tree of the project that meets every clock domain's skew and insertion
limits at global route. The routed, extracted figures that the targets name are not
measured yet.

Clock pin slew at TT, read by ``scripts/report_clock_slew.tcl`` on ``5_1_grt.odb`` with the
TT cell views and the global-route parasitics, over the input pins of nets marked as clock
nets (the pad nets that ``insert_buffer`` made are not marked, so their 1,087 loads are
left out; ``SLEW_DB``, ``SLEW_SDC`` and ``SLEW_SPEF`` name the inputs)::

    TT clock pin slew on global-route parasitics: 162 of 24174 pins over 60 ps, worst 138.5 ps at clock_gate_split_289/CLK
    Over 60 ps by cell: SDFHx1 41 fakeregfile_32x46 8 BUFx12 1 BUFx16f 4 BUFx2 12 ICGx5 82 ICGx8DC 2 BUFx4 4 BUFx24 8

Half are clock inputs of gate copies on tap nets, which the copies made longer; the
register pins sit on ungated leaves without a span limit (D6), and the eight register file
pins are the lane write clocks behind a small pad (D1). route-2 had 48 pins over the limit
on the routed layout. A fresh review of the
change found the lane SRAM write clocks behind a BUFx4 pad that the tree step's balancing
put on a leaf shared with three lane clock gates (138 to 151 ps of slew at SS on the
placement estimate), which the clock slew limit will likely reject (D1 in the design review).

Detailed routing
================

The first detailed route, at eight threads, was stopped by the kernel's out-of-memory
killer at 90% of its first iteration, 33 minutes in (``drt_attempt1_oom.log``)::

    Completing 90% with 30933 violations.
        elapsed time = 00:32:13, memory = 46337.41 (MB).
    Out of memory: Killed process 21572 (openroad.bin) total-vm:49733968kB, anon-rss:48982344kB

route-2's router peaked at 23.9 GB and ended its first iteration in 20 minutes on the same
machine. The designs are alike in size (146,351 against 151,839 instances, the same 1.46
million guides), and the shape counts in the router's region query match below M7. Above
it, the new power grid gives 301,588 V7 shapes (171,843 in route-2), 711,504 V8 (245,196)
and three to four times the M8 and M9 shapes, so the V7 cuts under the M8 straps crowd M7,
the top routing layer. Whether these cause the doubled memory and time is not shown.

A second attempt at six threads with ``MALLOC_ARENA_MAX=2`` ran pin access at 300% of a
core (malloc contention) for over 30 minutes and was stopped. A third, at eight threads
with jemalloc preloaded (``drt.log``), ran pin access in 6 minutes instead of 9 and ended
the first iteration in 31 minutes::

    [INFO DRT-0199]   Number of violations = 54725.
    [INFO DRT-0267] cpu time = 03:57:35, elapsed time = 00:30:51, memory = 4619.88 (MB), peak = 46763.07 (MB)

Its resident size, sampled every 30 s, stayed between 6 and 33 GB through most of the
iteration and rose to 46.8 GB (1 GB left on the machine) at the end of the first iteration
and to 47.3 GB a fifth of the way into the second, falling back to 7 to 9 GB each time, so
the peaks come with many workers at once, not from memory that the allocator keeps.
jemalloc lowers the resident size between peaks but not the peaks, and eight threads leave
no room. The run was still in its second iteration when the session ended.

Not run
=======

Detailed routing to the end, the routed ECO step, extraction, fill, GDS and sign-off. The
next run must fit detailed routing in the machine's 47 GB with room to spare: fewer
router threads (the peaks scale with the workers running at once), and a look at whether
the grid's V7 and V8 cuts make each worker larger. ``make route`` now runs the router on six
threads with jemalloc (``f8e21aa`` and the commit after it), untried to the end.
