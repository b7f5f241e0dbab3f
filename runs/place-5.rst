=================================================
place-5: the frozen RTL on the designed floorplan
=================================================

The RTL of commit ``b2b0643`` was synthesised and placed at eight threads (``make place``)
with the flow of commit ``b2b0643``, whose scan stitch gates each ``scan_out`` with
``test_mode``. Against place-4 the RTL changes only the scheduler's dequeue link read,
which now starts in the commit cycle, and the AHB slave, which no longer reads the first
stage of its reset synchroniser. This RTL is the frozen RTL.

Figures
=======

From ``scripts/report_placed_timing.tcl`` on ``3_place.odb``::

    core_clk      -147.9
    hclk           370.1
    lane_clk0      645.1
    TNS -100958.1 ps, hold WNS -14.7 ps at the fast corner
    Failing core_clk endpoints by unit: 1323 in all
      g_port[0].u_fragment_engine -> g_port[1].u_fragment_engine                613    -147.9
      g_port[0].u_fragment_engine -> g_port[0].u_fragment_engine                613    -143.2
      g_port[0].u_fragment_engine -> u_packet_buffer                             10    -121.2
      g_port[1].u_port_scheduler -> g_port[1].u_port_scheduler                   19     -30.9

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - core_clk worst setup slack
     - -21.2 ps
     - -147.9 ps
   * - Failing core_clk endpoints
     - 41
     - 1,323
   * - Synthesised cells
     - 122,248
     - 122,059
   * - Placed instances
     - 126,778 (53.7%)
     - 127,072 (53.7%)
   * - Core from 54% starting utilisation
     - 307.5 x 205.2 um
     - 307.4 x 205.2 um
   * - Scan flops in nine chains
     - 
     - 20,463

Diagnosis
=========

The worst path runs 25 levels from port 0's registered read bank through the buffer's
primary conflict compare (``read_bank`` of both engines), the read grant of port 1, and
port 1's candidate logic into a fan-out of 27 that loads the candidate slots::

    g_port[0].u_fragment_engine.read_bank[2]$_SDFFE_PP0P_/QN   67.8
    _119544_/Y (XNOR2x2, bank compare)                          218.8
    _119551_/Y (AOI21x1, grant)                                 466.1
    place16127/Y (BUFx5, fan-out 27)                           1042.9
    g_port[1].u_fragment_engine.g_candidate[1].slot_q[98]/D    1159.0   slack -147.9

The path was present in place-4, where it was shorter than the scheduler's 21 levels. Wire
on the two engines' grant nets (33 ps and 48 ps of wire delay on two of its buffers) makes
most of the change: the placer put the two engines and the buffer's arbitration farther
apart than in place-4, and the cross-port grant then decides the slack. The RTL fix is to
take the candidate slot load off the same-cycle grant of the other port, for example by
registering the grant before the candidate logic uses it. It is not made in this pass,
which goes on to the clock tree with the flow's setup repair.

Not run
=======

No RTL change for the path above. Hold is read with ideal clocks.
