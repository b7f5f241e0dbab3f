============================
Tern-DSS integration notes
============================

Tern-DSS is delivered as one hard macro, ``tern_dss``, and the OLT line-card chip carries
eight copies. These notes tell you what the chip must provide around each copy. The ports
and registers are specified in the interface document and the function in the
specification.

Hand-off views
==============

Every view comes from one signed-off run and is built by the project's Makefile from its
own checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Use
   * - GDS
     - Layout for chip assembly, DRC and LVS
   * - Abstract LEF
     - Outline, pins on their edges, obstructions on M1 to M7, and the M8 and M9 power
       mesh
   * - Liberty timing model
     - Port timing at the slow and fast corners, with the lane data pins timed against
       their own lane clock pin
   * - Netlist
     - Final Verilog netlist for chip-level simulation and equivalence
   * - SPEF
     - Parasitics of the final layout, one file per corner
   * - SDC, mode ``func``
     - Functional clocks and port budgets
   * - SDC, mode ``shift``
     - Scan shift at 100 MHz on every clock pin

The SRAM views of the kit are typical only, so the timing model derates them by 10%, and
figures that rest on them are estimates.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Interface
     - Edge and position
   * - Interlaken lanes
     - West edge, lane 0 at the south. Each lane's data, clock and reset lie in its own
       quarter of the edge, beside its elastic buffer.
   * - Framer egress
     - East edge above the macro row, port 0 below port 1
   * - Upstream bus in
     - South edge, from 55% of the width to the east end, in bit order
   * - Upstream bus out
     - North edge, straight above the inputs, in bit order
   * - ``core_clk``, ``core_rst_n``
     - North edge, centre
   * - AHB-Lite
     - North edge, from 15% to 45% of the width
   * - Test
     - North edge, west end

Every port budget is given at SS, 0.63 V, 100 C with 5% OCV, for a ``BUFx4_ASAP7_75t_L``
driving each input and 5 fF on each output.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 20 46

   * - Ports
     - Budget
     - Counted from
   * - ``laneN_data``
     - input 1,170 ps
     - ``lane_clk[N]``, see Clocking
   * - ``egN_data``, ``egN_keep``, ``egN_first``, ``egN_last``, ``egN_valid``
     - output 535 ps
     - ``core_clk``
   * - ``egN_ready``
     - input 590 ps
     - ``core_clk``
   * - ``upbus_in``, ``upbus_out``
     - 430 ps each way
     - ``core_clk``
   * - AHB-Lite ports
     - 1,250 ps each way
     - ``hclk``
   * - Scan and test ports
     - half the period each way
     - the chain's clock, or ``core_clk`` for ``scan_en`` and ``test_mode``

Clocking
========

The block takes six clocks: four lane clocks, ``core_clk`` and ``hclk``, all asynchronous
to each other. The block's clock trees meet the skew and insertion delay limits given in
the specification, Clocks and crossings. The budgets of the framer, bus and
AHB ports count from the mean arrival of the block's own tree at its registers, so the
chip must balance its ``core_clk`` and ``hclk`` trees to the insertion delay that the
timing model gives for those pins.

``core_clk`` is the framers' clock. Drive it from the same tree as the framers and the
upstream bus registers on either side of the block.

The lane inputs are the exception. The PHY launches each word on the recovered clock as it
leaves the PHY, and that clock reaches the block at the ``lane_clk[N]`` pin, not at the
block's registers. The lane data may therefore change as early as the clock edge at the
pin, and the block is signed off for hold against that edge. They must be valid no later
than 1,170 ps after the edge reaches the lane registers. Route each lane's data and its
clock together from the PHY, with no more delay on the clock than on the data.

Reset sequencing
================

Each reset pin may be asserted and released on its own, in any order. The minimum length
of each reset is given in the specification, Resets. Note these points when you drive
them.

* A lane reset only takes effect while its lane clock runs. Hold ``lane_rst_n[N]`` low
  until the PHY delivers a stable recovered clock, and for the minimum length after that.
* A core reset also resets every lane's write side, so all lanes lock again after it.
* Registers can be written as soon as ``hresetn`` is released. A value written while the
  core or a lane is in reset reaches it after that reset ends.
* ``test_mode`` and ``scan_en`` must be held low in function. ``test_mode`` high holds
  every domain reset inactive.

Interlaken transmitter
======================

The four lane clocks are independent, so a lane that runs faster than another gains
words. The receiver deletes skip words per lane to absorb this, so the packet processor's
transmitter must repeat the skip word at metaframe position 3 on a lane that is two or
more words ahead of the slowest lane. With lanes that share one transmit clock no repeat
is needed.

Upstream bus
============

The 288-bit upstream burst bus from the PON receivers to the packet processor passes
south to north through two ``core_clk`` register stages, with no logic and no reset. Its
latency is fixed at 2 cycles. Both stages sit near the north edge, so the long span from
the south pins over the macro row falls in the first stage's cycle. The chip has 430 ps
of each cycle on either side, up to ``upbus_in`` and from ``upbus_out``.

AHB-Lite
========

Each copy is one AHB-Lite slave with its own ``hsel``. Connect ``hready`` to the bus
ready that all slaves see. If the block is the only slave, connect ``hready`` to its own
``hreadyout``. ``hburst`` and ``hprot`` are ignored, and every burst beat is taken as a
single transfer.

Scan
====

The block has nine scan chains. Chains 0 to 3 are clocked by ``core_clk``, chain 4 by
``hclk`` and chains 5 to 8 by ``lane_clk0`` to ``lane_clk3``. No chain crosses a clock
domain. ``scan_in`` and ``scan_out`` of each chain are timed against the chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Function
     - 0
     - 0
     - Functional rates
   * - Scan shift
     - 1
     - 1
     - Every clock pin at 100 MHz
   * - Scan capture
     - 0
     - 1
     - One clock domain at a time, because paths between domains are not timed for
       capture

Power and IR drop
=================

The block has VDD and VSS only and is fed from the chip's bumps through its own M8 and M9
mesh. The block requires this bump map of the chip:

* each rail has its own bump every 50 um in both directions,
* the VSS grid is offset from the VDD grid by 25 um in each direction,
* each bump is a 20 um square pad that feeds every M9 strap beneath it,
* VDD bump centres lie at (25 + 50i, 25 + 50j) um and VSS bump centres at (50 + 50i,
  50 + 50j) um from the block's die origin, so place each copy on the bump grid with
  that phase.

The block holds its static drop to 3% per rail, counted from the bump pads, at the
workload's power plus the SRAM power given in the specification, Power. The drops of the
levels add, so the chip must keep the drop of its package, bumps and any grid above the
pads within the chip's own total less the block's 3%.
