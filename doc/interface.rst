===================
Tern-DSS interface
===================

This document gives what you can see at the ports and registers of ``tern_dss``, fully
enough to verify the block from it. The formats of lane words, frames and XGEM frames are
in the specification, and the timing budgets of each port are in the integration notes.
Where two requests can meet on one address or resource, the section `Where requests meet`_
gives the outcome or says that the order is free.

Ports
=====

All reset pins are active low and asynchronous. The column Clock names the clock that a
port is timed against.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lane_clk[3:0]``
     - in
     - 4
     -
     - Recovered clock of each lane, 384.8 MHz plus or minus 100 ppm
   * - ``lane_rst_n[3:0]``
     - in
     - 4
     - none
     - Reset of each lane
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 67 each
     - ``lane_clk[i]``
     - Raw lane stream in 67-bit pieces, bit 66 sent first, one piece per clock
   * - ``eg0_data``
     - out
     - 128
     - ``core_clk``
     - Egress word of port 0, byte 0 in bits ``[127:120]``
   * - ``eg0_keep``
     - out
     - 4
     - ``core_clk``
     - Valid 4-byte groups of the last word, bit 3 for bytes 0 to 3, ``F`` on every
       other word
   * - ``eg0_first``
     - out
     - 1
     - ``core_clk``
     - Word holds an XGEM header
   * - ``eg0_last``
     - out
     - 1
     - ``core_clk``
     - Last word of an XGEM frame
   * - ``eg0_valid``
     - out
     - 1
     - ``core_clk``
     - Word valid
   * - ``eg0_ready``
     - in
     - 1
     - ``core_clk``
     - Framer takes the word
   * - ``eg1_*``
     - 
     - 
     - ``core_clk``
     - Port 1, the same as port 0
   * - ``upbus_in``
     - in
     - 288
     - ``core_clk``
     - Upstream burst bus from the PON receivers
   * - ``upbus_out``
     - out
     - 288
     - ``core_clk``
     - ``upbus_in`` two cycles later
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - none
     - AHB reset
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``haddr``
     - in
     - 16
     - ``hclk``
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - Write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, must be 2 (word)
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - Ignored, every beat is a single transfer
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - Ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, bits ``[31:13]`` are not stored by any register
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready, the end of the previous transfer on the bus
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - Error response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, valid in the cycle that ends a read with ``hreadyout`` high and
       ``hresp`` low
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 933.12 MHz, shared with the framers
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - static
     - Holds every domain reset inactive, 0 in function
   * - ``scan_in``
     - in
     - 9
     - per chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - per chain
     - Scan chain outputs, 0 while ``test_mode`` is low

Scan chains 0 to 3 are clocked by ``core_clk``, chain 4 by ``hclk`` and chains 5 to 8 by
``lane_clk0`` to ``lane_clk3``.

Transfers
=========

Lanes
-----

The block samples ``laneN_data`` at every rising edge of ``lane_clk[N]``. There is no
valid signal, so the PHY must deliver the stream without gaps. Pieces that arrive while
the lane's reset or the core reset holds the lane are ignored. After the reset ends, the
lane needs word lock, metaframe sync and alignment of all four lanes before its words are
used. These states can be read in ``LANE_STATUS``.

Egress
------

A word is transferred at a rising edge of ``core_clk`` at which ``egN_valid`` and
``egN_ready`` are both high. While ``egN_valid`` is high and ``egN_ready`` low, the block
holds ``egN_data``, ``egN_keep``, ``egN_first`` and ``egN_last``. ``egN_valid`` can drop
between any two words, including inside an XGEM frame, because express frames are cut
through. ``egN_first`` marks the header word and ``egN_last`` the final word, and a
one-word XGEM frame has both. ``egN_valid`` is low while the core is in reset, and
``egN_ready`` has no effect then.

A core reset cuts a frame on the pins wherever it stands, so the framer can see a header
and part of a frame with no ``egN_last``, followed after the reset by the ``egN_first`` of
another frame. The framer must drop such a cut frame.

Upstream bus
------------

``upbus_out`` shows at each rising edge of ``core_clk`` the value that ``upbus_in`` had two
edges earlier. The two stages have no reset and no logic, so the bus passes during a core
reset, and its value is unknown for the first two edges after ``core_clk`` starts. In mode
``shift`` the stages are part of the core scan chains.

Test ports
----------

``scan_en`` and ``test_mode`` must be held low in function. With ``test_mode`` high every
domain reset is held inactive, so that scan controls every flop. With ``scan_en`` high
every scan flop takes its scan input and every clock gate is open. Chain ``i`` shifts from
``scan_in[i]`` to ``scan_out[i]`` on the clock that the table under Ports names, and each
``scan_out`` passes through an AND with ``test_mode``, so it stays low in function.

AHB-Lite
--------

Only word transfers (``hsize`` of 2) to word-aligned addresses of the register map are
executed. A transfer is taken in an address phase with ``hsel`` high, ``htrans`` NONSEQ or
SEQ and ``hready`` high. IDLE and BUSY transfers get OKAY with no wait state. Any other
size, an unaligned address, or an address outside the map gets a two-cycle ERROR response
(``hreadyout`` low and ``hresp`` high, then both high) and has no effect. ``haddr`` is
decoded in full, so the map does not repeat.

Registers in ``hclk`` are read and written with no wait state. A read of a counter,
``FREE_CELLS`` or ``EXPRESS_LATENCYn`` holds ``hreadyout`` low while the value crosses from
its own domain and returns a snapshot taken in that domain during the wait. The number of
wait states depends on the phase of the source clock, so a master must accept any number.
Writes to read-only registers get OKAY and have no effect. A configuration register stores
its field as written and reads it back unchanged, even where the destination applies a
minimum.

Registers
=========

The registers are 32 bits wide, at base address ``0x000``. Bits outside the fields read
as 0 and are ignored on write. Counters are 32 bits, wrap, count in their own domain and
are cleared by that domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5444_5301``
     - Identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x0000_0001``
     - ``[0]`` ingress_enable, sampled at each frame's descriptor. At 0, a frame whose
       descriptor arrives is discarded and counted in ``DROP_DISABLED``, and open frames
       finish.
   * - ``0x008``
     - ``METAFRAME_LENGTH``
     - RW
     - 2,048
     - ``[12:0]`` metaframe length in words. Values below 64 act as 64. Change it only
       while the lanes are in reset or out of lock.
   * - ``0x00C``
     - ``EXPRESS_RESERVE``
     - RW
     - 32
     - ``[8:0]`` cells kept back for express frames
   * - ``0x010``
     - ``DRR_QUANTUM0``
     - RW
     - 256
     - ``[11:0]`` DRR quantum of port 0 in bytes. Values below 128 act as 128.
   * - ``0x014``
     - ``DRR_QUANTUM1``
     - RW
     - 256
     - ``[11:0]`` DRR quantum of port 1, as port 0
   * - ``0x018``
     - ``LANE_STATUS``
     - RO
     - 0
     - ``[4i]`` word lock of lane ``i``, ``[4i+1]`` metaframe sync of lane ``i``,
       ``[4i+2]`` lane ``i`` lost (cleared when the lanes align again or by the lane's
       reset), ``[16]`` lanes aligned. Each bit is two or three
       ``hclk`` cycles old.
   * - ``0x01C``
     - ``FREE_CELLS``
     - RO
     - 256
     - ``[8:0]`` free cells, core
   * - ``0x020``
     - ``EXPRESS_LATENCY0``
     - RO
     - 0
     - ``[7:0]`` largest express latency of port 0 in core cycles, from the cycle in which
       the buffer write port takes word 0 to the one in which the XGEM header is accepted
       at the pins, saturating at 255. Only the frames named in the specification, Choice
       loop and latency, are counted.
   * - ``0x024``
     - ``EXPRESS_LATENCY1``
     - RO
     - 0
     - ``[7:0]`` the same for port 1
   * - ``0x040``
     - ``FRAMES_IN``
     - RO
     - 0
     - Frames whose descriptor arrived, core
   * - ``0x044``
     - ``DROP_CRC``
     - RO
     - 0
     - Core counter
   * - ``0x048``
     - ``DROP_INTERLEAVE``
     - RO
     - 0
     - Core counter
   * - ``0x04C``
     - ``DROP_FULL``
     - RO
     - 0
     - Core counter
   * - ``0x050``
     - ``DROP_EXPRESS_FULL``
     - RO
     - 0
     - Core counter
   * - ``0x054``
     - ``DROP_LENGTH``
     - RO
     - 0
     - Core counter
   * - ``0x058``
     - ``DROP_DESCRIPTOR``
     - RO
     - 0
     - Core counter
   * - ``0x05C``
     - ``EXPRESS_BAD``
     - RO
     - 0
     - Core counter
   * - ``0x060``
     - ``EGRESS_FRAMES0``
     - RO
     - 0
     - XGEM frames sent on port 0 with LF set, core
   * - ``0x064``
     - ``EGRESS_FRAMES1``
     - RO
     - 0
     - The same for port 1
   * - ``0x068``
     - ``EGRESS_FRAGMENTS0``
     - RO
     - 0
     - XGEM frames sent on port 0, core
   * - ``0x06C``
     - ``EGRESS_FRAGMENTS1``
     - RO
     - 0
     - The same for port 1
   * - ``0x070`` to ``0x07C``
     - ``LANE_OVERFLOW0`` to ``LANE_OVERFLOW3``
     - RO
     - 0
     - Words dropped at a full elastic buffer, lane domain, cleared by the lane reset or
       the core reset
   * - ``0x080``
     - ``DROP_DISABLED``
     - RO
     - 0
     - Core counter

The drop counters count the cases listed in the specification, Drop rules. A counter's
event is registered before it is counted, so a count appears one source cycle after its
event.

Where requests meet
===================

Packet buffer banks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Primary reads of both engines in one bank
     - An engine with two words or fewer ahead of its aligner wins over one with more.
       Between engines of equal need, one that continues a run wins over one that starts
       a run, and of two starters the engine that lost the last conflict between
       primaries wins. The loser is not granted and asks again.
   * - An engine's read and the writer in one bank
     - The read wins, and a write chosen for that bank in the previous cycle is
       cancelled. The word stays queued and is written later.
   * - Writer and a second read in one bank
     - The writer wins, except that an arriving preemptible word that is written in its
       own cycle yields to the second read of an engine with two words or fewer ahead of
       its aligner, and is queued. A second read is granted only beside its engine's
       granted primary or padding word of the same cycle.
   * - Second reads of both engines in one bank
     - They alternate.
   * - A read of a word that is still queued for writing
     - Never issued for an express frame, because the engine reads only words below
       ``express_written``. A preemptible frame is enqueued once its last word has
       entered the write queue, and its first read comes several cycles after the
       enqueue. No interlock covers this case, and the testbench checks every byte that
       leaves the block.

Cell pool
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Frees from both engines, both schedulers and the burst unit, and one allocation,
       in one cycle
     - All are taken. The frees enter the free map one cycle later and the free count
       two cycles later. The count changes by the frees less the allocation.
   * - A cell freed and an allocation in one cycle
     - The freed cell is not handed out in that cycle. Which free cell an allocation gets
       is not specified.
   * - A free of a cell that is already free
     - A design error. The free is ignored, and simulation asserts.
   * - Express admission against the reserve
     - An express frame is admitted when its cell count is at most ``FREE_CELLS``, reserve
       included. A preemptible frame takes a new cell only while ``FREE_CELLS`` is above
       ``EXPRESS_RESERVE``. Both compare the count one cycle early, allowing for an
       allocation in that cycle, so frees in flight are not yet counted. Frames are
       received one at a time, so two admissions never meet.

Queue table, links and frame information
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Enqueue and dequeue, pick or write-back of the same ONU
     - The scheduler is the only writer of its queue table. An enqueue to the ONU being
       visited or the next one is applied to the held entry in the same cycle. Any
       other enqueue waits, with ``enqueue_ready`` low, while a prefetch, write-back or
       link write touches that ONU. No frame is lost or sent twice, and arrival order is
       kept.
   * - Queue table port
     - A write-back first, then an enqueue write, an enqueue read and a prefetch read.
   * - Link RAM
     - The burst unit's write first, then the two schedulers' writes alternating, then
       reads of both engines and both schedulers in turn. A write blocks every read in
       its cycle. A read granted in or after the cycle of a write to the same cell
       returns the new link. Data come two cycles after the grant.
   * - Frame information RAM
     - The burst unit's write first, then the two engines' reads alternating. The entry
       is written no later than the frame's end is reported.

Context entries
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Write-back and a context read in one cycle
     - The write-back wins and the read waits.
   * - Offer of the ONU whose fragment was prepared last
     - The engine takes the end position of that fragment from its register, not from
       the SRAM.
   * - Offer of another ONU whose write-back has not landed
     - The engine takes that ONU's latest pending position and reads its held bytes
       again from the buffer.
   * - Outcome for every case
     - Each fragment continues its frame at exactly the next byte.

Express queues
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Push and take of one queue in one cycle
     - Both happen.
   * - Express frame for a full queue
     - Dropped at its descriptor, counted in ``DROP_EXPRESS_FULL``.
   * - Two express queues with frames
     - The lowest numbered queue goes first.

Register accesses
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A write, then a read of the same register in the next transfer
     - The read returns the new value.
   * - Two writes to one configuration register back to back
     - The destination ends with the second value. Whether it holds the first value for
       a while is not specified.
   * - A configuration write and the destination domain
     - The destination takes the value within 8 of its own cycles plus 3 ``hclk`` cycles
       after the write completes.
   * - A configuration write while the destination is in reset
     - The register holds the value. The destination takes its reset value during the
       reset and the written value within the same bound after its reset ends.
   * - A read of a core value while the core is in reset, or of ``LANE_OVERFLOWn`` while
       its lane is in reset
     - Returns 0 with OKAY. A read that is waiting when its source enters reset also
       returns 0. The block sees the source's reset two or three ``hclk`` cycles late, so
       a read just after that reset ends can still return 0. A read of ``LANE_OVERFLOWn``
       completes only while ``lane_clk[n]`` runs, because the lane reset takes effect only
       with the clock, so software must not read it while the PHY has no clock.
   * - ``hresetn`` alone
     - The registers in ``hclk`` return to their reset values and send them on, so the
       core and lane configuration also return to reset values within the bound above.
       Counters are not cleared. A handshake already in flight completes.
   * - ``hresetn`` low during a transfer
     - The slave enters reset at the second ``hclk`` edge after ``hresetn`` falls and
       runs normally until then. A transfer that is still stalled after that edge is
       discarded and never executed. From that edge on, ``hreadyout`` is high and
       ``hresp`` is low.
   * - A transfer in the first cycle after ``hresetn`` rises
     - The slave leaves reset at the second ``hclk`` edge after ``hresetn`` rises. While
       it is in reset, it samples the address phase at every edge whatever ``hready`` is
       and writes no register. A transfer sampled in reset after an idle address phase is
       held for one cycle with ``hreadyout`` low, and the edge that ends that cycle
       samples nothing. A master that was in reset drives IDLE
       until ``hresetn`` rises, so its first transfer, sampled at the first edge after
       ``hresetn`` rises, is held in this way and then completes normally. It is neither
       lost nor executed early. ``hresetn`` must therefore rise a setup time before that
       edge. A transfer sampled in reset after another transfer, such as one that a master
       keeps on the bus through the reset, gets OKAY and has no effect, and so does a held
       transfer when the slave is still in reset after its held cycle.
   * - Configuration change in traffic
     - ``CONTROL`` applies to frames whose descriptor arrives after it reaches the core.
       ``EXPRESS_RESERVE`` applies from its next comparison, and cells already taken stay
       taken. ``DRR_QUANTUMn`` applies from the next visit whose ONU is picked after the write
       reaches the core. An ONU already picked keeps the quantum in force at its pick.
