=========================
Tern-DSS design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported only faults they could
show. A second review of the plan, after the specification had refined it, found four
more faults. The plan was fixed as stated below, and each fix is covered by a test or a
run. Bench runs are named by their test, for example ``test=workload``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cut-through express frame is read at one word a cycle but written at 0.825 at
       most, so the reader overtakes the writer and sends stale words and unwritten links.
     - serious
     - The engine reads no express word before the count of written words has passed it,
       and new cell numbers go straight to the engine.
     - ``test=long_express``
   * - R2
     - Both ports stream 72-byte frames one bank apart, and a strictly ordered writer with
       the lowest priority gets 0.80 writes a cycle against 0.818 needed.
     - serious
     - The writer writes any queued word whose bank is free, from a queue of at least
       four words.
     - ``test=drain``
   * - R3
     - A framer toggling ready makes its port restart into the bank that the other port
       wants, which holds the ready port to half rate and its express latency to 19 or 20
       cycles.
     - serious
     - An engine resuming after a stall counts as starting a run, and two starters
       alternate.
     - ``test=ready_toggle``
   * - R4
     - A bank collision at a run start is not made up for fragment lengths of 4 or 8
       modulo 16, so egress falls to 0.96 words a cycle.
     - serious
     - Each engine may make a second read a cycle into a four-word prefetch queue.
     - ``test=workload`` (egress throughput figure), ``test=drain``
   * - R5
     - The burst unit's enqueue and the scheduler's dequeue both read-modify-write one
       queue table entry, and a frame is lost or sent twice.
     - serious
     - The scheduler is the only writer of its queue table, and enqueues to an entry in
       flight are forwarded.
     - ``make model``, its counterexamples as ``test=cases``, and ``test=drain``, which
       refills one ONU back to back
   * - R6
     - An express frame's header commits its length, so a wrong descriptor length, a lost
       or reset lane, or a full buffer in mid-frame hangs the port.
     - serious
     - Admission takes the whole cell count at the first word, a frame that ends early is
       padded and sent with an inverted FCS, and a lane silent for 64 core cycles is
       lost.
     - ``test=errors``, ``test=lane_lost``, ``test=reset_lane``, ``test=buffer_full``
   * - R7
     - A lane reset or a core reset alone clears one Gray pointer in a cycle, the other
       side captures a mixed value and replays stale words.
     - serious
     - Each lane reset also holds the lane's read side, and the core reset every write
       side. Minimum lengths count cycles of every clock they clear.
     - ``test=reset_lane``, ``test=reset_core``, ``test=reset_all``
   * - R8
     - Registers behind a clock gate that is off during reset keep their state, and the
       express queues send phantom frames after a core reset.
     - serious
     - The clock gate opens while its domain is in reset.
     - ``test=reset_core``, four-state reset simulation
   * - R9
     - The first AHB transfer after ``hresetn`` rises meets a slave still held by its
       reset synchroniser, gets OKAY and is lost.
     - serious
     - The address phase is captured in flops that the reset does not clear, and the data
       phase waits until the reset is released.
     - ``test=reset_ahb``
   * - R10
     - A core of 250 x 167 um leaves no room for the 217.2 um macro row east of the lane
       strip.
     - serious
     - The cell area is re-estimated at 8,000 um2, and the floorplan step checks the
       row's fit from the synthesised area.
     - floorplan run
   * - R11
     - A checkerboard of bumps on a 50 um grid gives a drop of about 5% against 3%.
     - serious
     - Each rail has its own 50 um bump grid, the VSS grid offset by 25 um, and the mesh
       is sized from this map.
     - signoff ir check, early IR estimate at placement
   * - R12
     - 12 words of injected skew look like up to 14.4 words at the deskew.
     - minor
     - The alignment window is 15 words or more.
     - ``test=workload``
   * - R13
     - 13,000 scan flops alone take 4,700 um2, so the cell estimate of 6,500 um2 is low.
     - minor
     - Cells are estimated at 8,000 um2, and SRAM hold buffers are counted apart.
     - signoff size check, floorplan run
   * - R14
     - No orientation makes the SRAM read data face north, because all pins lie on one
       edge.
     - minor
     - The west SRAM of each pair is placed R180 and the east one MX.
     - floorplan run and its picture
   * - R15
     - The SRAM power for IR adds up to 55.6 mW, not 50.6 mW.
     - minor
     - Corrected.
     - signoff power check, signoff ir check

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The writer writes queued words out of order, so a count of accepted express words
       lets the engine read a word before it is written.
     - serious
     - The buffer counts only leading words of the express frame with every earlier word
       written.
     - ``test=long_express``
   * - 2
     - The lane inputs were signed off for hold against a launch clock that had passed
       through the block's tree, which the PHY does not have.
     - serious
     - The earliest lane input arrival is referenced to the ``lane_clk`` pin, so hold is
       repaired against a launch at the pin.
     - signoff slack check, hold at the fast corner; not run yet, because no clock tree
       has been built
   * - 3
     - Short fragments chosen back to back pile up ahead of the egress, and an express
       header then reaches the pins after more than 16 cycles.
     - serious
     - A choice waits until its header can reach the pins within five cycles, and no read
       passes an unmade choice.
     - ``test=ready_toggle``, ``test=workload`` (express latency figure)
   * - 4
     - An AHB transfer held in the capture flops, which the reset does not clear, is
       executed after the reset.
     - serious
     - While the first reset synchroniser stage is set, the capture flops reload every
       cycle, and no register is written while either stage is set.
     - ``test=reset_ahb``, ``test=reset_all``
