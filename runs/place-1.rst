=====================================
place-1: first full-size placement
=====================================

The full RTL with ``EXPRESS_QUEUES`` at 8 was synthesised, floorplanned, scan-swapped,
placed and stitched with the project's flow (``make place``, eight threads). This was the
first run at full size, and it set the planned size and the timing work that follows.

Size
====

Synthesis gave 110,609 cells and 30,280 um2 with macros (run ``synth-0`` at 16 queues had
given 123,102 cells, which set the parameter to its minimum of 8). The floorplan step
derived a core of 300.2 x 200.3 um at 53.9% and placed the ten large SRAMs as five facing
pairs along the south edge, flush east, with 49 um to spare west of the row. Detailed
placement ended with 119,297 instances at 54.4%.

::

    Core 300.186 x 200.340 um at 53.9% with 303 um2 of taps
    "floorplan__design__instance__count": 111277,
    "detailedplace__design__instance__count": 119297,
    "detailedplace__design__instance__utilization": 0.543615,

Nine scan chains were stitched by location: four on ``core_clk`` of 4,123 to 4,126 flops,
one on ``hclk`` of 268 and one of 558 on each lane clock.

Timing
======

Worst setup slack at the slow corner, from ``scripts/report_placed_timing.tcl``::

    core_clk      -485.3
    hclk          -140.2
    lane_clk0     -618.5
    lane_clk1     -610.4
    lane_clk2     -671.0
    lane_clk3     -581.3
    TNS -1806536.4 ps, hold WNS 15.4 ps at the fast corner

The placed timing is far outside the 5% target (-54 ps). Three causes were read from the
paths.

1. The engines' read requests reach every bank's address and write data pins in one cycle
   (1,335 ps). The packet buffer chooses which queued word to write from the engines'
   read requests of the same cycle, so the choice loop of each engine runs through the
   bank arbitration, the 8:1 write queue select and the 128-bit write data bus across the
   217 um row. The fix is in the RTL: register the write choice a cycle ahead, from the
   previous cycle's grants, so that only the address multiplexer follows the requests.
2. Most failing core endpoints start at input ports (``scan_en`` and the port budgets):
   after the scan swap, ``scan_en`` fans out to about 19,000 scan-enable pins with half a
   period of input delay. In the functional mode the constraints must hold ``scan_en`` at
   0 by case analysis, as sign-off does; the shift mode times it.
3. The lane clock and some core paths fall in the path-delay group at 900 ps where they
   should not, for example the engine's read select to a bank's write data, or a lane
   overflow counter to ``scan_out[7]`` against an output delay of half a lane period. The
   scan swap rebuilds every flop under its old name, so the crossing bounds that named the
   old flops' pins lose them, and a bound left with only its clock then covers every path
   from that clock. The fix is to read the constraints again after the swap. It has been
   written but not yet run, so it is not part of this run.

Not run or not checked
======================

No clock tree, routing or extraction was made, so skew, insertion delay, the Gray pointer
report, hold with a built tree, IR drop, DRC and LVS are not measured. The SLVT share was
not counted.
