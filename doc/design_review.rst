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
     - ``test=ready_toggle``, ``test=ready_toggle_swapped``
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

Review of the changes after freeze
==================================

This review covers the specification in its current state and two changes made after the
RTL freeze (the express header timing of the fragment engine, and the bump map with its
power grid), and its reviewer had only these, the requirements, the architecture and the
RTL, scripts, integration notes and PDK rules that the changes touch, without any earlier
review or run record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Eight copies stand as in the integration notes' example, in rows 210 um apart, so
       0.5 um separates the north edge of a south copy from the copy above it. The south
       copy's AHB-Lite, clock, reset and scan pins on its north edge can then be reached
       only across a copy on M8 or M9, as the notes direct. The new mesh leaves every M8
       and M9 track over a copy in a 1.1 um gap between two 1.4 um straps, and the deck
       wants 1 um from an edge of 1 um or longer (M8.S.8, M9.S.8), so a 0.08 um wire
       needs a gap of 2.08 um. A KLayout run of these two rules on a small test layout
       flags a wire centred in the 1.1 um gap on both sides and passes one in the 3.4 um
       gap of the plan's mesh. The notes still quote 1.6 um straps every 5 um, and the
       abstract leaves M8 and M9 open between the strap pins, so a chip router sees room
       that the deck forbids.
     - serious
     - Obstruct M8 and M9 over the whole block in the abstract apart from the strap
       pins, and state in the integration notes that chip signals never cross a copy.
       Set the example rows 280 um apart (eight bump pitches, same phase), which leaves
       70.5 um for the north-edge pins, and quote the mesh from the specification, Power.
     - The integration notes (copies and routing, Power and IR drop) state that no chip signal
       crosses a copy and place the example rows 280 um apart; the abstract keeps M8 and M9
       as supply pins, whose spacing rules the chip router reads from the technology
   * - C2
     - The specification, Floorplan, gives the die as 311.7 x 209.3 um, while Bump map
       centres the pads on a 311.8 x 209.5 um die and puts the first pad at (15.898,
       17.260) um. That pad position holds only for the locked outline, a core of 307.476
       x 205.2 um with 2.16 um margins (die 311.796 x 209.52 um). Centred on the
       Floorplan figure, the first pad would lie at (15.85, 17.15) um, off the map that
       the chip is asked to supply.
     - minor
     - Give the locked outline in Floorplan and derive the bump position from it in one
       place.
     - The specification, Floorplan, gives the locked outline and says the flow takes it
   * - C3
     - An express frame of 2,048 bytes is cut through, and its header and 20 more words
       have left when ``core_rst_n`` falls. ``egN_valid`` stays low through the reset,
       the frame is lost as the reset table says, and the next word carries
       ``egN_first`` of another frame. The framer holds a header with a PLI of 2,048,
       only 328 payload bytes and no ``egN_last``. Bad express frames says that a frame
       whose header has left always finishes at its committed length, and neither the
       specification nor the interface says what the framer sees after a core reset.
       Frames of 12 to 32 bytes now meet this case too, because their header no longer
       waits for the end report.
     - minor
     - Name the core reset as the exception in Bad express frames, and state in the
       interface, Egress, that an XGEM frame cut by a core reset has no ``egN_last`` and
       must be dropped by the framer.
     - The specification, Bad express frames, and the interface, Egress, state the exception;
       no bench run checks what the framer receives after a core reset in mid-frame

The express header change holds up in the following cases, worked through the RTL and
not simulated:

* Lengths of 1 to 2,048 bytes at every value of ``L`` modulo 16. Every inverted byte lies
  in an egress word that waits for the end report. The aligner inverts by egress word, so
  FCS bytes carried over from a buffer word that was read early (``L`` of 28, for
  example) are still inverted.
* Frames that end short, run long, or lose their lane or meet a lane reset after the
  header has left. The missing words are padded to ``L``, and no buffer word is read
  before ``express_written`` passes it.
* An older frame that counts as written from the count of the frame before the tracked
  one, which is sound because that count is held at zero while any earlier express word
  is queued.
* Express latency. A header needs only buffer word 0 from 12 bytes up, and the end report
  of a shorter frame comes with its only buffer word. A paired tail counts among the four
  words owed, so the worst case stays at cycle 15, or 16 after a collision.
* Cells of an express frame whose last word pairs with the next fragment, read or
  padding, after a full or a short reception. Each cell is freed once, and at most three
  enter the free queue of four in one cycle.

The bump change holds up for the phase of each orientation (R0 and MY as placed, MX and
R180 with the rails swapped), the even step count between copies, four straps of each
rail under every pad, the strap width and spacing on M8 and M9, and the static drop
estimate of 1.61% against 3%. No design rule check has run on the new grid, because no
routed run has used it yet.

Review of the fourth clock tree
===============================

This review covers the clock structure change of route-4 (core clock gates copied per
register cluster, leaf balancing toward the 98th percentile after the tree and after global
route, lane and bus gated nets listed for the tree builder, the routed ECO as a make step of
its own). Its reviewer had only the requirements, the architecture, the specification, the
change, the clock gate RTL, the sign-off command's help and the database after the tree.
Figures come from probes on a copy of route-4's ``4_cts.odb`` with the placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - D1
     - Each lane's two regfile ``wclk`` pins share a stock-builder leaf with three lane
       clock gates, so the balancing moves both pins behind one BUFx4 pad in LVT. Their
       clock slew reads 138 to 151 ps at SS and 61 to 80 ps at FF, and they arrive 12 to
       39 ps after the latest lane register.
     - serious
     - Give each regfile write clock pin a buffer beside it, as the core SRAMs have. Never
       move sinks or macro pins behind a small pad; size such a pad as a leaf buffer.
     - fixed in ``dc5bbb4`` (every SRAM clock pin gets its own buffer); cts-5 ran it through the tree step
   * - D2
     - The balance after the tree does not predict the tree at global route. After the
       tree the core leaves read 218.6 to 286.9 ps and took 6 pads; at global route
       they read 240.3 to 403.3 ps and took 1,087 pads, so the hold repair after the tree
       (10,474 buffers at its bound) worked on other arrivals.
     - serious
     - Estimate the clock nets after the tree on the layers that global route gives them,
       or route the clock nets before balancing, then pad once before hold repair.
     - open. route-5 showed the same at global route: after the balancing every core leaf
       read 281.8 ps or more, and after the slew and hold repairs' incremental routes a gate
       copy's leaf under ``clock_tap_4_0`` read about 260 ps and captured the worst setup
       path (-141 ps). That tap net runs 85 um south to one SRAM's clock buffer, so each
       new route of it moves the branch. The routed ECO balances on the extracted layout
       since ``48791f9``, not yet run; a branch of their own for the SRAM clock buffers is
       proposed
   * - D3
     - The target is fixed from the first measurement, which at global route held five
       leaves near 400 ps that read 328 ps or less after the first reroute. Leaves above
       the target are never treated, the final spread is not printed, and a leaf still
       short after six rounds passes without a message.
     - minor
     - Measure after the last round, print the spread and stop above the skew and
       insertion limits. Take the target after the first reroute.
     - the spread after balancing is printed since ``dc5bbb4``; the stop and the later target are open
   * - D4
     - With 50 leaves or fewer (every lane tree and ``hclk``), the 98th percentile picks
       the second-latest leaf, and with two leaves the earliest.
     - minor
     - Take the latest leaf below about 50 leaves.
     - fixed in ``dc5bbb4``; cts-5 ran it through the tree step
   * - D5
     - Copied gates hang on their original's enable net. In the fragment engine 10 to 13
       copies spread over 114 um on one OAI21x1 or NAND2x1, up to 174 um from the driver;
       two copies read -0.46 ps of gating setup at SS after the tree, and 83 copies clock
       one or two registers.
     - minor
     - Repair or copy the enable logic per cluster, and merge clusters below a minimum size
       into their neighbour.
     - open
   * - D6
     - Ungated leaves have no span limit: ``clock_leaf_1132`` drives 24 registers over
       63 x 97 um with 120 ps of slew at SS, and 23 core clock pins read over 60 ps at SS.
     - minor
     - Split group leaves by span as well as by count.
     - fixed in ``08d8d76`` (leaves within 25 um); cts-5 ran it through the tree step
   * - D7
     - The ECO step depended only on the global-route database, so a new detailed route
       without a new global route left an old ECO result in place.
     - serious
     - The ECO result depends on the routed database and on its script.
     - fixed in ``59b112f``
   * - D8
     - Running the ECO again started from its own earlier result and overwrote the
       router's.
     - minor
     - Keep the router's result as ``5_2_route_pre_eco.odb`` and start every ECO from it.
     - fixed in ``59b112f``
   * - D9
     - As a step of its own the ECO lost the router step's antenna check and its stop on
       unrouted nets.
     - minor
     - End the ECO with both.
     - fixed in ``59b112f``
   * - D10
     - route-4's flow has neither the ECO hook nor the ECO step.
     - minor
     - State it in the run record.
     - stated in route-4's record
   * - D11
     - The specification's Clock trees section named 172 gates without saying core
       clock, called every register five cells deep with pads in the path, gave the pad
       choice by the wrong gap, and gave every SRAM a clock buffer.
     - minor
     - Reword.
     - fixed in ``59b112f``

The change holds up in these cases, read or probed and not simulated. Every copy takes its
original's enable and scan enable, and every gate's SE is on ``scan_en``. The wrapper ORs
the reset into the enable, so copies open in reset as the original does. By the sign-off
command's description, equivalence and the RTL check treat clock gates as enables, and the
crossing check assigns gated clocks to their master. The core SRAM clock pins arrive within
the register range. No sign-off check has run on a netlist with copies and pads.

Review of the memory taps and the locked legalisation
=====================================================

This review covers the clock structure change of route-7 (SRAM clock buffers behind memory
taps that hang on the register taps, the south row's memory taps at their channels'
mouths, the locked legalisation after global route and in the routed ECO, the trunk rule at
minimum width and the hook that narrows rule widths before detailed route). Its reviewer
had only the specification's Clock trees section, the change to the flow scripts and the
sign-off command's help, and probed a copy of route-7's database after the tree on the
placement estimate at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - E1
     - The lane register files' read clocks still put a long leg on a register tap. A
       memory tap is moved only for pins within 10 um of the core's south edge, so
       ``clock_memory_tap_0`` stays at (9.4, 35.1) um and hangs on ``clock_tap_0_0`` at
       (32.0, 87.5) um, 75 um away. That tap net is the longest of the 32 (112 um half
       perimeter against 38 to 95 um), and the memory tap's input reads 110 ps of slew at
       SS. Moved to (30.0, 86.4) um, it read 67 ps.
     - minor
     - Stand every memory tap whose group lies outside the register taps' span at the
       span's nearest edge, on every side, so that the memory tap drives the leg.
     - fixed in ``3ca20b3`` (lane 0's memory tap at (13.9, 71.5) um, run route-10, global
       route only)
   * - E2
     - The grouping does not follow its comment. Lanes 0 and 3 share one memory tap for
       two read clocks 18.8 um apart, lanes 1 and 2 have two each, and banks 0 and 1, whose
       pins are 10 um apart, have one each (18 memory taps for 22 pins). The halving split
       cuts pairs apart. The four lanes' read clocks spread from 234.3 to 274.1 ps before
       balancing.
     - minor
     - Cluster by distance, merging buffers within the span, so that like SRAMs get like
       branches.
     - fixed in ``3ca20b3`` (11 memory taps of two buffers each, grouped within 25 um, run
       route-10, global route only)
   * - E3
     - The change as given to the review left out the lane delay stages' net names and
       supply pins, which the database shows in place.
     - minor
     - Review them with the change.
     - the reviewer checked the database only (``2281a41``, ``3537d4c``)

The change holds up in these cases, probed on the placement estimate and not routed.
Every core register and SRAM clock pin is six cells from ``core_clk``, counting the root.
No memory tap or SRAM buffer lands on a macro, and the south memory taps stand 2.1 um above
the SRAM row. The locked legalisation, replayed with 2,000 new and 1,000 upsized cells,
left a legal placement in which no unchanged cell moved (1,920 moved with every cell
free), and every cell it locked was placed again afterwards. It could not be made to
fail, so the fallback to a free legalisation has not run. Locking does not mark nets for
a new global route. The width hook narrowed a 2x M4 and a 4x M6 width of a test rule and
left a 3x width and the trunk rule alone. The review found that three register taps drive
clock gates with 90 to 101 ps of slew at TT on the placement estimate, against the 60 ps
limit, not yet measured on routed parasitics.

Review of the bounded taps and the branch level
===============================================

This review covers the clock structure change of route-10 (``3ca20b3``: taps at their
loads' centroids within 25 um, 24 fF and one side of every SRAM, a branch level under the
quadrants, nets kept off the SRAMs, whole-branch pads below their gate, SRAM buffers
grouped by distance) and ``scripts/report_tap_nets.tcl``. Its reviewer had only the
specification's Clock trees section, the change and the sign-off command's help, and
probed copies of route-10's tree-step and global-route databases.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - F1
     - Nothing bounds the nets above the taps. ``clock_centre_net`` (154 x 70 um, 328 um
       of M6 and M7) reaches ``clock_quadrant_1_0/A`` with 102.4 ps of slew at TT and
       106.2 ps at SS, because the quadrant buffers stand at their branches' centroids, 80
       to 121 um from the centre. ``clock_quadrant_0_0_net`` reads 77.8 ps and four branch
       nets 67.2 to 75.8 ps at TT. Branches are fixed at four a quadrant, so their nets
       grow with the tap count.
     - major
     - Put the quadrant buffers nearer the centre or repeat each centre leg, split
       branches by span as the taps are, and check every net from the root to the taps.
     - open
   * - F2
     - ``report_tap_nets.tcl`` trusted whatever SPEF it was given. With a tap moved 150 um
       east and the older SPEF it printed a 180.7 um span and passed at 32.7 ps; with the
       tap nets taken out of the SPEF it passed at 19.7 ps.
     - major
     - Fail on tap nets without parasitics, and on the span and pin bounds, which hold
       without a SPEF.
     - fixed with this review's record: both copies now fail
   * - F3
     - A pad on a tap net was counted but passed the check.
     - minor
     - Fail on any pad on a tap net.
     - fixed with F2: the copy with a pad now fails
   * - F4
     - The whole-branch pad drives every leaf of a gate, whatever their number. For a gate
       of eight leaves a BUFx2 pad in SLVT gave 96.7 and 98.9 ps at the leaf inputs (28.5
       ps before) on M4 estimates, and a BUFx4 in LVT 59.0 and 60.3 ps. route-10's largest
       pad drives four leaves at 47.3 ps.
     - minor
     - Choose the pad by leaf count, or pad single leaves above a set fanout.
     - open
   * - F5
     - The latest sinks at SS are SRAMs: bank 2 and bank 3 at 317.8 and 317.9 ps, against
       a register maximum of 314.5 ps. Both hang on ``clock_memory_tap_2`` at the channel
       mouth (157.6, 88.3), whose net reaches 85.6 um down to buffers at y = 2.7 um (43.2
       ps at TT). No pad can pull these in and no script checks memory tap nets.
     - minor
     - Check the memory tap nets, and if the SRAMs stay latest after routing take the
       south row's memory taps from a higher level.
     - open
   * - F6
     - Some placement rules rest on this floorplan's numbers: lane 0's memory tap is
       clamped to the span edge at (13.9, 71.5), 27 to 46 um from its buffers; the channel
       mouth test uses fixed 10 and 20 um constants; a clamped spot is not checked against
       the SRAMs; the root goes to the core's top edge whatever the pin's edge; the 24 fF
       bound reads the first Liberty view found (24.0 fF at TT is about 26 fF at FF).
     - minor
     - Reject a clamped spot inside an SRAM, work the mouth out from the pin's edge, and
       state the corner of the 24 fF bound.
     - The 24 fF bound now reads each pin's largest Liberty view (the fast one), so it
       holds at TT too (ddb799a, not yet run). The floorplan constants are open.
   * - F7
     - The specification said six cells where the tree has seven, gave route-4's gate count
       and said that the router keeps tap nets on M4 and M5, while 147 of route-10's 171
       tap nets run mostly on M6 and M7.
     - minor
     - Correct the three statements.
     - fixed in the specification with F2

The change holds up in these cases, probed on both databases and not routed. Every one of
the 18,118 core_clk sinks is reached from the pin, and every register and SRAM clock pin
is seven cells below it (244 registers also pass one pad at global route). All 747 gates
on taps take their original gate's enable and scan enable, and every scan enable comes
from ``scan_en``. Every tap keeps its bounds (widest 24.9 um, at most 24.0 fF at TT, none
over an SRAM), every pad hangs below a gate or group buffer, no tree cell lies on an SRAM
or outside the core, and no gate copy, group or leaf net crosses an SRAM. The splitting
always ends. Not checked: the routed layout, and the balancing scripts that call the pad
plan.

Review of the early head link read
==================================

This review covers the scheduler change of ``32f20da``: a new head's link read starts in
the cycle that names the head, and the fragment engine's builder of a head frame takes
that returning link. Its reviewer had only the specification and the change, worked cases
through the RTL cycle by cycle, and ran the bench and probe runs of its own on copies (probe
runs s11a, about 400 runs with shadow checks of the link RAM).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - H1
     - A head's link read that returns after that frame's final commit resolves the
       waiting dequeue (``dequeue_by_spec``), but ``dequeue_wanted`` is still set in that
       cycle and starts a read of the committed cell ahead of the next head's read. That
       read then returns after its own commit, and the backlog settles at one four-word
       frame every six cycles. ``test=onu_backlog`` read 0.9040 to 0.9412 words a cycle at
       seeds 4, 24, 25 and 32 of 48; CI ran it at seed 1 only.
     - major
     - Leave out the dequeue read when the early read resolves the dequeue, assert it, and
       run onu_backlog over 48 seeds in CI.
     - fixed in ``d90951a``: 48 of 48 seeds pass; the assertion stops a copy without the
       term at seed 4
   * - H2
     - A visit that closes in the cycle a commit or a returning link names a head still
       reads the leaving ONU's next head, and the arriving head's read waits behind it.
       With H1 fixed, two ONUs of 65 to 72-byte frames at a quantum of 128 bytes read 0.959
       to 0.977 words a cycle; gating the early read on the next head read 1.0000, but adds
       a compare on the way into a register and has had no timing run.
     - minor
     - Read the link of the prefetched next ONU's head while it waits, and open its visit
       with it, so that no read of the arriving head is left to wait.
     - fixed in ``6d0bad1``: ``test=drr_rates`` reads 1.0000 in this case at seeds 1 to 9
       (0.9585 to 0.9772 at seeds 1 to 3 on ``48b249e``). The closing visit's read is still
       made. Gating it as well changed no ``test=workload`` seed of 48.
   * - H3
     - A fresh builder still starts its own read of a head link that the scheduler is
       already reading: 458 of 558 head takes on port 0 in ``test=drain`` seed 1. The extra
       reads load the link RAM that both ports share, which is what delayed the reads in
       H1's trace.
     - note
     - Hold the builder's read while the scheduler's request or wait names the same cell.
     - open
   * - H4
     - ``head_link_valid`` does not check the scheduler's forwarding guard, so a builder can
       take the link of a one-cell tail frame before an enqueue rewrites it. The fragment
       worker never follows that link (a first fragment stays in its cell, and the short
       second fragment of a 121 to 128-byte frame rereads word 7 of the same cell), which
       the probe's shadow check supports with no mismatch.
     - note
     - A bench assertion that checks every link a fragment follows against a shadow of the
       link RAM.
     - checked outside CI by ``make link-check``, which binds a shadow of the link RAM into
       a copy of the bench, because the sign-off bench may not reach inside the design. Its
       fourteen runs followed 7,786 links with no mismatch (none in ``test=visit_tails``,
       whose one-cell frames took 77 head links that were never followed), and a copy with
       bit 0 of port 0's engine link data inverted failed 13 of them.

The change holds up in these cases: a commit and a returning link naming a head in one
cycle, one scheduler read outstanding at a time, a scheduler read meeting the engine's own
read of the same cell (the returned links always matched), a drain or moved head with a
read in flight, epoch changes, back-to-back one-cell frames with the link RAM free, both
ports starting reads in one cycle, and reset with a read in flight (reset_core at seeds 1
to 17, reset_all at seed 1). A link RAM write and read of one address in one cycle was
never reached and rests on the RTL's guard. Outside the change, the reviewer found
``test=lane_lost`` failing at seed 2; the bench runs it at seed 1 (see the README's open
items). No synthesis, timing or protocol model run was made for H2's gate.

Review of bad framing headers
=============================

A probe of ``test=lane_lost`` at seed 26 broke one chosen control word at a time on the RTL
of ``8e9c223``. The lane receiver took a word with framing ``00`` or ``11`` as data, and the
burst unit took it into whatever burst was open.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - ID
     - Failing case
     - Severity
     - Fix
   * - B1
     - An express frame's EOP word broken, with the link idle after it. The frame stayed
       open for more than 5,000 cycles and ended, bad, only at the next frame's SOP. The
       express port and every frame behind it waited, and the lost-lane timeout never fired
       because idle control words kept arriving.
     - major
     - The lane receiver writes a header error bit into the elastic buffer entry, and the
       burst parser ends the open frame at such a word as on a lost lane. The extra bench
       run ``test=bad_header`` checks the four cases and fails 13 checks on the old RTL.
   * - B2
     - A word carrying one frame's EOP and the next frame's SOP broken: the second frame is
       lost, and no counter counts it. The same holds for a broken SOP word after idle.
     - note
     - Stated in the specification (Burst control words). The block has no count of bad
       headers by lane.
   * - B3
     - A broken control word inside a burst was taken as data, so the frame arrived bad at
       full length with that word's eight bytes in it (``test=lane_lost`` seed 26).
     - minor
     - Fixed with B1: the frame arrives bad with a correct prefix, then padding.

With the fix, ``test=lane_lost`` and ``test=reset_lane`` pass at 48 of 48 seeds and the
bench at 20 of 20; coverage reads 98.77% of lines and 97.94% of branches and the mutants
28 of 30 and 18 of 20, as before (runs s12c). A broken skip word repeated at metaframe
position 3 is taken as a skip by its content (E1 in the next review). No
synthesis or timing run was made for the parser change.

Review of the ungated builder contents and the header error bit
===============================================================

This review covers ``8e9c223`` (the fragment engine builders' contents registers, except
the residual words, clocked ungated with their enables) and ``48b249e`` (the header error
bit). The reviewer read the specification and the two changes, and probed the second with
a copy of the bench (runs s12d, seeds 1 to 5, broken words on every lane, in both halves
and both word positions).

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - ID
     - Failing case
     - Severity
     - State
   * - G1
     - The specification still gave a clock gate to every register group of 8 bits or
       more with a shared enable.
     - minor
     - fixed in the specification (Test)
   * - G2
     - The follow builder's residual gate has an enable that is always low, so its 64
       residual flops only take reset, as before the change.
     - note
     - closed: the follow builder takes the context entry of a next ONU that it gathers
       ahead, so its residual gate and flops serve (``test=parked_visits``)
   * - G3
     - 384 flops per block are now clocked every cycle: at most about 0.4 mW at TT, about
       0.25% of the workload's power, estimated from the flop's Liberty energy.
     - note
     - open: read on the next routed run's power report
   * - G4
     - The residual gate's enable is taken to arrive early, with no timing run of the RTL.
     - note
     - route-14 at global route reads setup +38.0 ps with no gate enable among its worst
       paths
   * - E1
     - A broken repeated skip word (metaframe position 3) is not taken as a skip, so the
       lane runs one word late until the metaframe ends and 7 to 9 frames are lost at
       seeds 1 and 2. The RTL before the change loses the same frames.
     - minor
     - fixed: a word at position 3 with the skip payload and any framing but data is a
       repeated skip (specification, Deskew and rate matching), checked by
       ``test=broken_skip``
   * - E2
     - The new sentences did not say that broken sync and skip words are taken by position
       and end no frame.
     - minor
     - fixed in the specification (Burst control words)
   * - E3
     - Software cannot see header errors: a frame lost with its SOP is counted nowhere.
     - note
     - open, as the specification states; a per-lane sticky bit would serve

Every register of the first change updates in the same cycles with the same values as
before, in reset and in both scan modes, read and not proved by an equivalence run. For the
second, two broken words in a row, a broken last data word with the next SOP in the EOP
word, a broken idle word with no frame open, a broken EOP with the idle word after it, a
broken burst control word with the data word after it and a broken express descriptor all
end as the rule states, with the free count back at 256 and every counter matching. The
CRC24 check values are wrong after a broken control word until the next real one, which is
harmless because a reopening SOP restarts the check. No probe combined a broken word with
an overflow or a lane reset.

Review of the bank order by need
================================

This review covers the bank order of ``c8a1832`` and ``3629c50`` (a primary read of an
engine with two words or fewer ahead of its aligner first, the tie to the last loser, second
reads behind a padding word, arriving preemptible words that yield to a needy engine's
second read) and the express word 0 ahead of the write queue of ``fdd3ed1`` and ``8e68f31``.
The reviewer had only the requirements and the specification, and worked the cases on the
plan and on a cycle model of its stated rules. Each finding was then run against the RTL with a
directed bench test.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - ID
     - Failing case
     - Severity
     - State
   * - N1
     - Both ports drain three-word frames (banks 0 to 2, then a pause) with their engines
       one cycle apart while 49 to 64-byte frames arrive at the lane rate. Each engine is
       expected at bank 3 in the cycles that the other leaves, so no queued bank-3 word is
       chosen, every later one queues behind it, all eight slots fill and the lanes
       overflow. The fault is older than the bank order and is in ``2aa744b`` too.
     - serious
     - mended. A bank that is expected but not read while a word for it is queued loses its
       expectation in the write choice and its retry until a word is written to it, unless
       the expected engine asks for the bank below it in that cycle (see the specification,
       Bank access). ``test=write_starve`` passes at seeds 1 to 12, and
       fails at each of them on ``bdb6c15`` with the lanes overflowing, mostly in its round
       2, where both framers are released in the same cycle with 64-byte arrivals, and in
       rounds 1 and 3 at seeds 5 and 3. Its round 6, also released in the same cycle, with
       57 to 64-byte arrivals, fails the same way on ``bdb6c15`` when run first.
   * - N2
     - An express frame's first read starts with three or four words ahead of its aligner
       and so without need, and a needy engine of the other port reading one-word frames
       wins bank 0 in two cycles running. The header reaches the pins two cycles late.
     - serious
     - not reproduced in the RTL. ``test=express_need`` (216 trials a seed) never saw an
       express read lose twice in a row on ``7c5d938``: a read that loses from three words
       ahead is in need in the next cycle, and the tie then goes to the last loser. The
       first read of an express frame counts as in need until it is granted since
       ``bdb6c15`` all the same, and with it the workload at seed 40 no longer reads 18
       cycles, for a cause that was not traced. The test fails for the reason of N3.
   * - N3
     - The latency counted from the bank write leaves out the write queue, and a word 0
       behind queued words is written later.
     - serious
     - The register and the bench count from the take of word 0, and word 0 and earlier
       express words go ahead of the queue. The workload still reads 17 cycles at 6 of 48
       seeds, where reads hold bank 0 at the take, listed in ``signoff/pending``.
   * - N4
     - A preemptible frame is enqueued while one of its words waits in the queue, and its
       engine reads that word before it is written.
     - moderate
     - no fault in the RTL. A read of a word that is still queued is served from the queue,
       as the interface states, and ``test=write_starve`` saw one such read with correct
       data.
   * - N5
     - An arriving word yields to a second read that cannot be granted, and the plan's
       count of lost write cycles and its refinement rows omit the yield and the six-word
       prefetch queue.
     - minor
     - open. No run was made for the yield to an ungranted read, and the rows are not added.
