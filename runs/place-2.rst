==============================================
place-2: placement with the constraint fixes
==============================================

The RTL of ``bff1c42`` was placed again at commit ``7f3ab18``, which holds ``scan_en`` at 0
by case analysis in the functional constraints and reads the constraints again after the
scan swap (``make place``, eight threads). The run measures what the RTL itself leaves to fix.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk      -335.4
    hclk           415.1
    lane_clk0      653.3
    lane_clk1      653.3
    lane_clk2      656.9
    lane_clk3      658.1
    TNS -239082.3 ps, hold WNS -14.2 ps at the fast corner
    Failing core_clk endpoints by unit: 1759 in all
      g_port[1].u_fragment_engine -> u_packet_buffer                           1077    -335.4
      g_port[1].u_fragment_engine -> g_port[1].u_fragment_engine                341    -215.7
      g_port[1].u_fragment_engine -> g_port[0].u_fragment_engine                341    -190.4

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (``bff1c42``)
     - place-2 (``7f3ab18``)
   * - core_clk worst setup slack
     - -485.3 ps
     - -335.4 ps
   * - hclk, lane clocks
     - -140.2, -671.0 to -581.3 ps
     - +415.1, +653.3 to +658.1 ps
   * - TNS
     - -1,806,536 ps
     - -239,082 ps
   * - Placed instances
     - 119,297
     - 116,780 (53.9%)
   * - Global placement overflow at the end
     - 
     - 0.195

Diagnosis
=========

The stray bounds are gone: the lane and AHB clocks now meet with margin, and what fails is
inside the core clock. The worst path starts at the engine's fragment word counter
(``select_left``), runs 26 levels through the read request logic (word count, written
limit, room and pad tests), the bank arbitration and the write choice, and ends at a bank's
address pin after about 350 ps of wire buffering along the row. The engine's own paths fail
by up to 216 ps.

Fix that followed
=================

The engines drive their read requests from registers, and the packet buffer chooses its
write a cycle ahead, so that a request can only cancel a write. Engine paths are shortened
in the same change.

Not run
=======

The clock tree, routing and extraction were not part of this run. Hold is read with ideal
clocks.
