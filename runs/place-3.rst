=================================================
place-3: the packet buffer chooses its write early
=================================================

The packet buffer was changed so that it registers the next cycle's write (slot, bank,
cell and data) at the end of each cycle, from its own state and the banks it expects the
engines to read. A primary read on the chosen bank cancels the write, and the word stays
queued. Everything else is the RTL of place-2. The design was synthesised and placed with
the project's flow at four threads.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk       -15.5
    hclk           530.3
    lane_clk0      665.5
    lane_clk1      665.3
    lane_clk2      645.8
    lane_clk3      645.8
    TNS -223.7 ps, hold WNS -14.5 ps at the fast corner
    Failing core_clk endpoints by unit: 16 in all
      g_port[1].u_port_scheduler -> g_port[1].u_port_scheduler                   16     -15.5

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - core_clk worst setup slack
     - -335.4 ps
     - -15.5 ps
   * - TNS
     - -239,082 ps
     - -223.7 ps
   * - Failing core_clk endpoints
     - 1,759
     - 16
   * - Worst engine to bank address, enable, write data
     - -335, -299, -300 ps
     - +111, +124, +198 ps
   * - Synthesised cells
     - 110,609
     - 111,952
   * - Placed instances
     - 116,780
     - 116,498 (53.6%)

The placed core clock is now inside the target of about 5% of the period (-54 ps). After a
read request, only a 3 to 8 decode, the cancel gate and the five-way address select remain
before the bank pins. The worst paths are inside port 1's scheduler, from ``current_onu``
to ``current_tail`` in 20 cells, which had +9.3 ps in place-2, so their loss is placement
variation.

Bench
=====

The twelve bench runs give the same results as with the old buffer: ten pass, and
``test=workload`` (egress 0.9973) and ``test=ready_toggle`` (0.9907) fail on egress
throughput. A copy of the buffer in which a cancelled word counts as written fails
``test=workload`` with 83 errors and ``test=cases`` with 24. A copy without the guard that
stops an arriving word from being written ahead of an older queued word of its bank passes
every run, because no run reuses a cell while a word of it is still queued. That guard rests
on reasoning only and is listed as open.

Not run
=======

No clock tree, routing or extraction. Hold is read with ideal clocks.
