=======================
Tern-DSS specification
=======================

Tern-DSS is the downstream preemption scheduler for two 50G-PON ports. It receives a
four-lane Interlaken stream from the packet processor, stores the frames in a shared 32 KB
packet buffer and sends them to two PON framers as XGEM frames. Express frames
(fronthaul) go ahead of everything else and are cut through. Preemptible frames are served
by deficit round robin (DRR) over 256 ONUs and leave as XGEM fragments of at most 128
bytes, so an express frame never waits for more than one fragment. The block also carries
the chip's 288-bit upstream burst bus through two register stages.

The block is one hard macro, ``tern_dss``, built flat in ASAP7 at a 933.12 MHz core
clock. The OLT line-card chip carries eight copies. The ports and registers are specified
in the interface document, and the chip team's notes are in the integration notes. This
specification follows the architecture and refines it where stated. The section
`Refinements of the architecture`_ lists each change with its reason.

Units and data flow
===================

Each lane receiver locks to its lane, descrambles it and writes its words into an elastic
buffer on the lane's own recovered clock. The deskew reads the four buffers on the core
clock, aligns the lanes and hands 256-bit groups to the burst unit. The burst unit checks
CRC24, parses each frame's descriptor, and writes the frame into the packet buffer in
128-bit words. Preemptible frames are enqueued to their port's scheduler once they are
complete and good. Express frames are pushed to their port's express queue at their first
written word. Each port's fragment engine takes frames from its scheduler, reads them from
the buffer and sends them to its framer.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Unit
     - Clock
     - Job
     - Memories
   * - ``lane_rx`` (four)
     - ``lane_clkN``
     - Word lock, descrambler, metaframe sync, elastic buffer write side and Gray write
       pointer
     - two ``sram_32x46`` each, 32 entries of 92 bits
   * - ``lane_deskew``
     - ``core_clk``
     - Read side of the four buffers, lane alignment, skip word deletion, 256-bit groups
     -
   * - ``burst_unit``
     - ``core_clk``
     - Burst and frame parse, CRC24, descriptor checks, cell allocation, buffer and link
       writes, enqueue and express push
     -
   * - ``packet_buffer``
     - ``core_clk``
     - Eight banks, bank arbitration for one writer and two readers, write queue
     - eight ``sram_256x128``
   * - ``cell_list``
     - ``core_clk``
     - Next-cell links, frame information, free-cell map with pipelined first-one finder
     - two ``sram_256x32``
   * - ``port_scheduler`` (two)
     - ``core_clk``
     - Express queues in flops, DRR over 256 ONUs, queue table
     - one ``sram_256x32`` each
   * - ``fragment_engine`` (two)
     - ``core_clk``
     - Continue-or-preempt choice, fragment preparation, buffer read stream, XGEM header
       and HEC, alignment, egress
     - one ``sram_256x128`` context each
   * - ``upbus_pipe``
     - ``core_clk``
     - Two register stages for the upstream bus, no logic and no reset
     -
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite slave, registers, counters, crossings to the other domains
     -

The throughput targets are 256 ingress bits per lane word clock over the four lanes, and
one egress word per core cycle on each port while its framer is ready (see `Egress
throughput`_ for the cycles that count). The burst unit takes
one group every two core cycles (two 128-bit halves), 1.2 groups for every lane word. Each
port's scheduler takes one enqueue at a time, and the burst unit waits when a preemptible
frame ends while the previous enqueue to the same port is still pending. Back-to-back
frames therefore keep the full lane rate when they are 41 bytes or longer, on any mix of
ports and ONUs, which covers every Ethernet frame. Frames that alternate between the two
ports keep it from 9 bytes. Shorter back-to-back frames can make the burst unit fall behind
until the lane elastic buffers overflow. Each overflow is counted once in
``LANE_OVERFLOWn``, the lane drops its words up to the next sync word, and every frame that
loses a word is lost. A frame cut part way is dropped and counted in ``DROP_LENGTH``,
``DROP_CRC`` or ``DROP_DESCRIPTOR``, and a frame that lies wholly in the dropped words is
not counted at all. Back-to-back frames of one ONU on one port below 41 bytes can also fill
the packet buffer, and the frames that then find it full are dropped in ``DROP_FULL``.
SRAMs, clock gates and synchronisers are reached only through the wrappers
``sram_256x128``, ``sram_256x32``, ``sram_32x46``, ``clock_gate``, ``sync_bit`` and
``reset_sync``.

Interlaken lanes
================

Lane words
----------

Each ``laneN_data`` piece is 67 bits of the raw lane stream in transmission order, with
bit 66 sent first. The pieces are not aligned to words. A word ``W[66:0]`` has the
inversion bit in ``W[66]``, the framing bits in ``W[65:64]`` (``01`` data, ``10``
control) and the payload in ``W[63:0]``.

Word lock searches the bit offset (0 to 66) at which the framing bits are ``01`` or
``10``. While unlocked, a bad framing header slips the offset by one bit and clears the
count of good headers, and 64 good headers in a row declare lock. Once locked, lock is
lost on the word that makes 16 bad headers within the last 64 words. When ``W[66]`` is
set, the payload is inverted before it is descrambled.

The descrambler is the additive scrambler x^58 + x^39 + 1 with a 58-bit state ``S``. For
each payload bit, bit 63 first, ``k = S[57] ^ S[38]``, the output is the input XOR ``k``,
and ``S`` becomes ``{S[56:0], k}``. The sync word and the scrambler state word are not
scrambled, and the state advances by 64 steps on every other word.

.. list-table:: Framing layer words (framing ``10``)
   :header-rows: 1
   :widths: 22 42 36

   * - Word
     - Payload
     - Use
   * - Sync
     - ``78F6_78F6_78F6_78F6``, not scrambled
     - Metaframe position 0, lane alignment
   * - Scrambler state
     - ``[63:58] = 001010``, ``[57:0]`` the state for the next word, not scrambled
     - Position 1, loads the descrambler before metaframe sync and is checked against it
       in sync, then discarded
   * - Skip
     - ``1E00_0000_0000_0000`` after descrambling
     - Position 2, taken by its position whatever its payload, rate matching, deleted
       by the deskew
   * - Diagnostic
     - ``[63:58] = 011001``, status and CRC32, not checked
     - Last position, discarded

A metaframe is a sync word, a scrambler state word, a skip word, ``METAFRAME_LENGTH`` - 4
payload words and a diagnostic word. ``METAFRAME_LENGTH`` is a register (see the
interface, Registers). Values below 64 act as 64. Metaframe sync runs only while word
lock holds. Four sync words ``METAFRAME_LENGTH`` words apart declare it, and four misses
in a row lose it, where a miss is a word at position 0 that is not a sync word or a sync
word at any other position. A lane takes the length when it gains metaframe sync and keeps
it while it stays in sync, so an AHB reset, which re-sends the reset value of 2,048 before
software rewrites the register, does not disturb a locked lane. A real change of length
takes effect when the lane loses sync and locks again at the new length. Until the fourth
miss the lane keeps its old positions, so the words it passes are descrambled wrongly, and
frames in that time can be lost, counted as drops or sent bad. Nothing is
written to the elastic buffer before metaframe sync. The transmitter sends the same
metaframe structure on all four lanes, so the framing layer words occupy the same
positions on every lane.

Until metaframe sync, every scrambler state word loads the descrambler. In sync the word
at position 1 is checked against the descrambler's state instead, whatever its header, as
the Interlaken Protocol Definition (Rev 1.2) requires. It matches when ``[63:58]`` is
``001010`` and ``[57:0]`` equals ``S``. One or two mismatches in a row cost no data, and
the third loses sync at the word after it. The lane then delivers no word until it has
locked again, loading the descrambler from each state word on the way, so the deskew
declares it lost (see `Deskew and rate matching`_).

Elastic buffer
--------------

Each lane writes its data words, burst and idle control words, sync words and skip words
into a 32-entry buffer of two ``sram_32x46``. The scrambler state and diagnostic words
are never written, whatever their framing bits. A word whose framing bits are ``00`` or ``11`` while word lock holds is
written with its header error bit set. One flipped bit makes either value from data or
control framing, so the type of such a word is unknown.

.. list-table:: Elastic buffer entry, 92 bits
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[63:0]``
     - Descrambled payload, raw for a sync word
   * - ``[64]``
     - Control word (framing ``10``)
   * - ``[65]``
     - Sync word, set by metaframe position
   * - ``[66]``
     - Skip word
   * - ``[67]``
     - Gap, set on the first word written after metaframe sync is gained and after an
       overflow
   * - ``[68]``
     - Header error, framing ``00`` or ``11``
   * - ``[91:69]``
     - Zero

The write and read pointers are six bits (five address bits and a wrap bit). Each is
converted to Gray code in a register of its own domain and crosses through a two-flop
``sync_bit`` per bit. A word that finds the buffer full is dropped and counted in
``LANE_OVERFLOWn``, and every later word is dropped without counting until the next sync
word, which is written with the gap bit set. The read side therefore never sees a stream
with words missing in the middle. It sees a sync word with the gap bit, and realigns.

Deskew and rate matching
------------------------

Packet words are striped over the lanes in order, so word ``k`` of the stream is on lane
``k mod 4``. The deskew reads one word per lane per core cycle. While unaligned it
discards every head word that is not a sync word, and gives up a held sync word when 16 or
more words stand behind it. When all four heads are sync words it drops them together and
declares alignment. The window covers the 14.4 words that 12 words of injected skew can
become at the deskew, once clock phase, synchroniser delay and drift between skip words
are added (review R12).

While aligned, a skip word is deleted from its own lane alone. A group is offered when
all four heads hold a word that is neither a skip nor a sync word, and the four sync words
of a metaframe are dropped together. A sync word on some lanes only, or a sync word with
the gap bit, drops alignment. A lane that delivers no word for 64 core cycles while
aligned is declared lost, which also drops alignment. While a silent lane waits out those
64 cycles, the other lanes' buffers can overflow, and ``LANE_OVERFLOWn`` counts it. Alignment returns at the next
metaframe boundary common to all four lanes.

Skip words are deleted per lane because the four lane clocks are independent. A lane
that runs 200 ppm faster than another gains one word every 5,000 words, and the only words
a receiver can delete are skip words. The transmitter must therefore repeat the skip word
at metaframe position 3 on a lane that is two or more words ahead. A repeated skip word is
recognised by its content and takes no metaframe position. A word at position 3 is taken
as one when its descrambled payload is the skip word's and its framing is anything but data
(``01``), so a flipped header bit does not turn it into a payload word. With plus and minus
100 ppm and a metaframe of 2,048 words the drift between skip words is 0.8 words.

Bursts and frames
=================

Burst control words
-------------------

A burst or idle control word has framing ``10`` and ``payload[63] = 1``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[62]``
     - Type, 1 burst control (starts a burst on a channel), 0 idle control
   * - ``[61]``
     - SOP
   * - ``[60:57]``
     - EOP format. ``0000`` no EOP, ``0001`` EOP with error, ``1xxx`` EOP with ``xxx``
       valid bytes in the last 8-byte word (``000`` means 8)
   * - ``[56]``
     - Reset calendar, ignored
   * - ``[55:40]``
     - Flow control, ignored
   * - ``[39:32]``
     - Channel, the ONU number
   * - ``[31:24]``
     - Multi-use, ignored
   * - ``[23:0]``
     - CRC24 of the burst before this word

The CRC24 polynomial is x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 +
x + 1 (``0x328B63``). The register starts at ``FFFFFF`` after each control word and takes
every data word of the burst and then the control word that ends it, with that word's CRC
field taken as zero, bit 63 first. The transmitted CRC is the complement of the register.
An idle control word right after another control word carries the CRC of itself alone.

A frame runs from SOP to EOP on one channel and may span several bursts of up to 256
bytes. A burst control word on another channel while a frame is open, or a second SOP on
the open frame's own channel, is an interleaved burst. The open frame is dropped, and the
new burst starts a frame only if it has SOP. An EOP with error marks the frame bad.

A control word whose CRC24 check fails marks bad both the frame open at it and the frame
whose SOP it carries, because the check also covers the word's own channel and SOP. The
check of the first control word after a link loss, or after a word with the header error
bit, is not used, because the CRC register has not seen the whole span before it.

A data or control word with the header error bit ends the open frame as a lost lane
does, and the words after it are discarded up to the next SOP. A frame whose SOP was in
that word is lost without a count. A control word with ``payload[63] = 0`` outside the
framing positions is taken the same way, because only a broken bit 63 makes one there. Its
open frame therefore ends, so a preemptible frame is dropped and counted in
``DROP_LENGTH`` and an express frame is sent bad, padded to ``L``. Sync and skip words are
taken by their metaframe position, and repeated skip words by their content, whatever their
header, so the deskew drops them as usual and they end no frame.

Frame descriptor
----------------

The first 8-byte data word after SOP is the frame's descriptor. The frame's byte 0 is
``payload[63:56]`` of the second data word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[63:48]``
     - XGEM port-ID
   * - ``[47:41]``
     - Reserved, ignored
   * - ``[40:36]``
     - Express queue, must be below ``EXPRESS_QUEUES`` in an express frame, ignored in a
       preemptible one
   * - ``[35]``
     - Express flag
   * - ``[34]``
     - Egress port
   * - ``[33:12]``
     - Reserved, ignored
   * - ``[11:0]``
     - Frame length ``L`` in bytes, Ethernet frame with its FCS, 1 to 2,048

The descriptor is not stored in the buffer. Its port-ID and length go into the frame
information entry of the frame's first cell, and its other fields steer the frame.

Packet buffer
=============

A cell is one row across the eight banks, eight 16-byte words or 128 bytes, so the buffer
holds 256 cells and word ``w`` of cell ``c`` lies in bank ``w`` at address ``c``. Bytes
are big-endian in a word (byte 0 is ``data[127:120]``). A frame starts at byte 0 of a new
cell, and its cells are chained.

The ``cell_list`` keeps two ``sram_256x32``. The link RAM entry of a cell holds the next
cell of its frame in bits ``[7:0]``. For the last cell of a preemptible frame it holds the
first cell of the next frame in the same ONU queue, written by the scheduler when that
frame is enqueued. The information RAM entry of a frame's first cell is
``{port_id[15:0], length[11:0], 3'b000, bad}``, written by the burst unit at frame end.
The first cell is freed only when the frame ends, because it holds this entry.

Free cells are kept in a 256-bit map. A pipelined first-one finder keeps a queue of up to
four free cells ready for the burst unit, and the free count includes them. A register,
``EXPRESS_RESERVE``, keeps cells back for express frames. A preemptible frame may take a
new cell only while the free count is above the reserve. An express frame is admitted
only if its whole cell count, ``ceil(L/128)``, is free at its first word, reserve included.
Only one frame is received at a time, so the cells counted at admission are still there
when the frame needs them. What happens when allocations and frees meet in one cycle is
given in the interface, Where requests meet.

Bank access
===========

Each bank serves one access per cycle. An engine reads its stream in order and so walks
the banks in sequence. Every cycle each bank is granted in this order:

#. the primary read of an engine that holds two words or fewer ahead of its aligner (read
   or padded and not yet taken), when the other engine holds more,
#. among engines of equal need, an engine that continues a run, meaning that its primary
   read was granted in the previous cycle and its new primary read is the next word of the
   same fragment,
#. an engine that starts a run, which includes an engine that resumes after a stall or
   after any lost cycle, two starters alternating,
#. the writer, except for an arriving word that yields (below),
#. a second read by an engine, two of them alternating round robin.

Need comes first because a read that waits a cycle behind three words or more still
reaches the aligner in time, while one with two words or fewer ahead can cost an egress
cycle. A stalled engine fills its prefetch queue and so never needs the bank. The engine
registers its need (``read_urgent``) from its count of words ahead, so the grants wait for
no sum. An engine's first read of an express frame also counts as in need until it is
granted, so that a needy engine of the other port cannot hold word 0 back for more than one
cycle.

The first read of a new fragment starts a run, even right after a granted read, and also
when it was paired as a second read and not granted. Every frame starts in bank 0, so a
short fragment and the next frame often ask for the same bank in a row, and an engine that
kept its rank there would beat a waiting engine twice. For the same reason the engine that
lost any conflict between primaries, of whatever rank, wins the next tie between two
starters.

Each engine may make a second read in a cycle, of the word after its primary, into a
prefetch queue of six words. It uses the second read to make up a cycle lost to a
collision. Two engines that both run are one bank apart and never collide, and a stalled
engine can never hold back the other. Read data is registered two cycles after the grant.
Each engine registers the bank of each read both as a number and one hot, and the buffer
takes its requests, conflicts and free banks from the one-hot bits, so that no decoder
stands between the engines' registers and the grants.

The writer keeps a queue of eight words and chooses each write one cycle ahead, because the
engines' requests arrive late in the cycle. At the end of a cycle it registers the oldest
queued word whose bank no engine is expected to read in the next cycle and which is not the
bank written in the current cycle. An engine that made a primary request is expected one
bank beyond the bank it asks for next, and an engine that paused for one cycle is expected
back at the bank where it stopped. When an engine is expected at a bank in a cycle in which
no engine reads it while a word for it is queued, the writer ignores the expectation of
that bank from the next choice on, until it writes a word to that bank. An engine that asks
for the bank just below its expected one in that cycle is late rather than wrong, and its
expectation stands. An engine that reads one cycle in two is expected one bank ahead of
each of its reads, and lifting those expectations would put the writes in step with its
reads, so that every second write is cancelled. Apart from the cycles in which its engine
asks for the bank below, an expectation keeps a queued word from its bank for at most two
free cycles of the bank each time a word is written to it, and beyond that only real reads
hold the bank. The retry of a cancelled write (below) follows the same expectations. When
no queued word qualifies, a stored arriving word can be chosen. When nothing is chosen, the
arriving word is written in its own cycle, unless an older word for its bank is still
queued, or it is a preemptible word and an engine in need asks for a second read of its
bank. That older word can belong to a frame dropped for its CRC, whose cells are freed
while its words still wait, so the new word can be for the same cell and bank. The bench
reaches this case in ``test=write_guard``, where short dropped frames free cells whose
words wait for bank 0 while both engines drain a backlog, and a copy of the buffer without
the rule fails at seeds 4, 5 and 6 (9 of seeds 1 to 40).

An arriving preemptible word yields to the second read of an engine in need and waits in
the queue, because that second read makes up a lost cycle, and the words of a frame that
arrives one bank ahead of it would otherwise take its bank cycle after cycle. Express words
never yield, so their wait for a bank does not grow.

A primary read of the chosen bank wins it and cancels the write. The word keeps its slot
and is chosen again later, so a word holds its slot until it is written and ``write_ready``
falls only when all eight slots are held. Second reads are never granted in the chosen
bank. A second read is granted only behind its engine's first slot of the same cycle, a
granted primary or a padding word, so that data returns in stream order. The padding case
follows an express frame whose last buffer word is padding, when the next fragment's first
read is paired beside it. While the expectation holds, the readers can delay a word by at
most two cycles. Each read that it misses costs one write cycle, which happens for the
first two reads of a run that starts from idle, the read after a second read, the first
read of a fragment in another bank, and each read of an engine that pauses between reads.
When both engines read three-word frames (banks 0 to 2, then a pause) one cycle apart, each
is expected at bank 3 in the cycles that the other leaves although neither reads it.
Without the rule above no word for bank 3 would ever be chosen, and the queue would fill
with such words until the lanes overflow. ``test=write_starve`` drains such backlogs under
arrivals at the full lane rate, with both framers released in the same cycle in two of its
rounds, and checks that no lane overflows and every frame arrives. ``test=ready_half``
sends frames at the full lane rate while one framer is ready one cycle in two and the other
always, and then while both follow fixed on-off patterns or random ready, and checks the
same. Ingress needs at most 82.5% of the write slots (98.5 Gb/s into 119.4 Gb/s).

An express frame's word 0 goes ahead of every other word, because the express pending flag
waits for its write (see `Choice loop and latency`_). When it arrives while a chosen word
waits, it is written in its own cycle in place of that word, which stays queued. When a
primary read cancels its write, it is chosen for the next cycle ahead of every queued word,
whatever reads are expected, and retried in each following cycle until it is written.
Queued words of earlier express frames go first in the same way, oldest first, because the
written count of the new frame stays at zero until they are written. Like any word, each of
these waits behind an older word for its bank. The buffer registers whether a word for
bank 0 is queued, so that the choice between the chosen word and word 0 waits for no slot
decode before the bank pins.

Because the writer may write words out of order, the packet buffer reports
``express_written``, the number of leading words of the current express frame that are
written with every earlier word also written. The engines use this count and never a
count of words merely accepted (second review, case 1). A count above zero also means that
every earlier express frame is written. Each engine keeps the count that the previous frame
had when the current one began, so that a frame older than the previous one can be read
before the current frame's first word is written.

Scheduling
==========

Express queues
--------------

Each port has ``EXPRESS_QUEUES`` express queues in flops, four frames deep. The lowest
numbered queue with a frame goes first. An express frame whose queue is full is dropped
at its descriptor, before it takes any cell. A queue counts as full when its frames and
the admitted frames for it that its fill does not show yet make four. The fill shows a
frame from the cycle after its push reaches the scheduler, and the next frame's word 0
can leave the parse in the cycle of that push (see `Express path`_). A descriptor can
therefore meet two such frames, the one being pushed and the one whose word 0 leaves the
parse beside the descriptor. A push never finds its queue full, as
``test=express_fill_race`` checks with a fifth frame that follows four frames for one
queue at once. Express frames are served before any preemptible fragment, and the engine
chooses only at fragment boundaries, never inside a fragment or an express frame.

Deficit round robin
-------------------

Preemptible frames are scheduled per fragment over 256 ONUs. ``DRR_QUANTUMn`` sets the
quantum of port ``n`` in bytes, and values below 128 act as 128. An ONU gains the quantum
when it is visited and sends fragments of its head frame and the frames behind it while
its deficit is above zero. Each fragment subtracts its payload bytes, so a deficit can end
a visit below zero and carries the shortfall into the next visit. When an ONU's queue
empties its deficit is set to zero. The visit then moves to the next active ONU in
increasing number, wrapping at 255. The scheduler picks that next ONU as soon as one is
active after the visit starts and keeps it, so an ONU that becomes active later in the
visit, even one whose number lies between the two, is served after it.

Each scheduler keeps a queue table (``sram_256x32``) with one entry per ONU, holding the
head cell, the tail cell and the deficit, and a 256-bit map of active ONUs. Per port,
frames of one ONU leave in arrival order and the fragments of a frame in order. Express
frames of one queue leave in arrival order. Between ONUs the order is the DRR's.

Scheduler and engine
--------------------

The scheduler offers the engine two things at once: the head of the highest-priority
express queue, with its length, port-ID and reception status, and the ONU that the DRR is
visiting, with its head frame's first cell. The engine prepares fragments ahead from the DRR
offer, into a ring of three slots. To prepare one it reads the ONU's context entry, the frame's
information entry and, when the fragment crosses a cell, a link. It commits each prepared
fragment to the scheduler with its payload bytes, whether it is the frame's last, and the
frame's last cell. The scheduler charges the deficit at this commit and advances the head
when the frame ends, so the DRR decides each fragment up to three fragments before it is
chosen. While the framer is stalled, the fragments chosen and not yet at the pins come on
top. A prepared fragment is never discarded. At the choice the engine either takes the express offer,
which pops that express queue, or sends the oldest prepared fragment.

Cells are freed as the stream leaves them. A cell of a preemptible frame is freed when the
first word of the next cell is read, and the first cell when the frame's last word is
read, because it holds the frame information. The engine returns the frame's last cell to
its scheduler, which frees it once its link read of that cell is done. The scheduler keeps
up to four returned cells in order and holds the oldest only while a link read of that very
cell is wanted, requested or under way, so reads of other cells never hold the frees back. An express frame's
cells are freed as they are left, and its first cell at its last word.

Fragment engine and egress
==========================

XGEM frames
-----------

Each egress word is 128 bits with byte 0 in ``egN_data[127:120]``. Every XGEM frame starts
at byte 0 of a word with its 8-byte header, followed by its payload padded with zero bytes
to a multiple of 4 bytes. An XGEM frame with a payload of ``P`` bytes takes
``ceil((P + 8)/16)`` words.

.. list-table:: XGEM header, bit 63 sent first in ``egN_data[127]``
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[63:50]``
     - PLI, payload length in bytes before padding
   * - ``[49:48]``
     - Key index, 0
   * - ``[47:32]``
     - XGEM port-ID from the descriptor
   * - ``[31:14]``
     - Options, 0
   * - ``[13]``
     - LF, last fragment
   * - ``[12:0]``
     - HEC

The HEC is a BCH(63,51) code over header bits ``[63:13]`` with the generator x^12 + x^10
+ x^8 + x^5 + x^4 + x^3 + 1. Bits ``[12:1]`` hold the remainder of ``header[63:13]`` times
x^12 divided by the generator, most significant bit first. Bit 0 makes the parity of the
whole 64-bit header even.

An express frame leaves as one XGEM frame with PLI equal to ``L`` and LF set. A preemptible
frame leaves as fragments with a payload of ``min(remaining, 120)`` bytes, so that a
fragment is at most 128 bytes and at most 8 words. LF is set on its last fragment. Every
fragment of a frame carries the frame's port-ID. Fragments of different ONUs may
interleave, and express frames may come between any two fragments.

Bad express frames
------------------

An express frame is already on its way when its CRC24 is checked, so it cannot be dropped.
A bad express frame is sent with its FCS inverted, which makes the ONU discard it. A frame
is bad after a CRC24 error, an EOP with error, a lost or reset lane, a word with a header
error, or a received length that differs from ``L``. A frame that ends early is padded
with zero bytes to ``L``, and a frame that runs long is cut at ``L``. The last four payload
bytes (bytes ``L`` - 4 to ``L`` - 1) are then sent inverted, after the padding, and all
bytes are inverted when ``L`` is below 4. The engine pads, and the burst unit writes only
the words it received, with the bytes past the received end cleared. The burst unit ends a
frame that runs long at the first buffer word that holds a data word past ``L``, reports it
bad there, and ignores the rest of it up to its EOP, so the overrun holds neither the
frame's header nor its port.

The engine issues an express frame as a stream of one buffer word for every egress word,
with a padding word in place of the buffer word past the frame's last one. It follows the
frame's cell links only as far as the received words reach, because the link after the
last received cell of a short frame still holds an earlier use of that cell. An egress word
that can hold an inverted byte waits for the burst unit's report of the frame's end and
whether it is bad. That is the last egress word, and also the one before it when the last
holds fewer than four bytes (``L`` modulo 16 from 9 to 11). Every earlier egress word leaves
as written, so its buffer word is read as soon as ``express_written`` passes it, and the
header word leaves once buffer word 0 is written whenever ``L`` is 12 or more. A frame of
11 bytes or fewer waits for its end report before its header. Its only buffer word is
written in the parse cycle of its end or in the one before, because the parser waits for
the next half only when word 1 of a half completes a buffer word, and never for a half that
ends a frame. The burst unit therefore has the end before it pushes the frame, and the
report comes with the push, whatever pause follows in the ingress. A frame whose
header has left always finishes at its committed length, because missing words are padded
and the inverted bytes lie only in the words that waited for the end report.

A core reset is the exception. It clears the engines at once, so a frame whose header has
left is cut wherever it stands, with no ``egN_last``, and the next word on the port after
the reset is the ``egN_first`` of another frame. Because headers now leave before the end
report, this can happen to express frames of 12 bytes and more. The framer must drop a
frame whose ``egN_first`` arrives before its ``egN_last``.

Express path
============

The burst unit pushes an admitted express frame to its port's scheduler once its first
word is written, with its length, port-ID and queue, so express frames are cut through.
While the frame is received, the burst unit passes each new cell number straight to the
engines, and the engine never reads a word of the frame before ``express_written`` has
passed it. Ingress is slower than egress, so ``egN_valid`` can drop inside an express
frame. Preemptible frames are enqueued only after their CRC24 has passed and their last
word has entered the buffer queue.

The burst unit follows one express frame at a time, because each engine's tracker must see
the end report of a frame before the next frame's word 0 enters the buffer queue. The next
express frame's word 0 therefore leaves the parse no earlier than the cycle in which the
frame before it is pushed and its end reported. The end is reported with the push, or from
the end event itself once the buffer queue has taken the frame's last word, so that the wait
stays within what the lane rate leaves over. Back-to-back express frames of 41 bytes or more
then keep the full lane rate on any mix of ports, as ``test=express_back_to_back`` checks
with frames of 41 to 64 bytes whose EOP shares a control word with the next frame's SOP.

Choice loop and latency
=======================

The continue-or-preempt choice is made at the last read of every fragment. In one cycle
the engine chooses from the registered express pending flag, the prepared fragments and
the count of words still owed to the egress, and loads the registered buffer read select.
A word is owed until it leaves the aligner, and words in the egress stages after it are not
counted. When the window is already open one read
before a fragment ends, the next preemptible fragment is chosen then, and its first word
is read beside the last word of the one before. This also follows an express frame, whose
last word waits for its end report, when the next fragment takes two reads or more. An
express frame cut through at the ingress rate leaves the egress path nearly empty, and the
paired read lets the next fragment start without a gap. The bank grants arrive last in the cycle,
because each depends on the other engine's request. The engine therefore works the choice
out ahead for no, one and two words issued, with and without a word taken by the aligner,
and the grants and the take only pick the result. The next read bank, too, is picked from
the select index plus zero, one and two, made ahead. The prepared fragments wait in a ring of
three slots. A commit fills the slot at the write pointer and a choice moves only the read
pointer, so no slot load and no slot clock enable waits for a grant.
The loop through the fragment counters cannot be pipelined, so the choice logic and its
register sit above the middle of the bank row. From the read select register to the pins
there are four stages: bank arbitration and SRAM address, SRAM read and bank multiplexer
into the read register, header merge and alignment into the egress register, and the
pins.

Two rules bound the words that can stand ahead of an express header (second review,
case 3). A choice waits until the chosen header can reach the pins within five cycles,
which means that at most four words are still owed to the egress when it is made. No read
of a fragment is issued before the choice of that fragment, so the read-ahead of the
prefetch queue never passes an unmade choice. Without these rules, short fragments chosen
back to back pile up in the egress path and an express header waits behind all of them.

The worst case starts with the express frame's word 0 written in cycle 0. A choice that
is made just before the express pending flag is seen picks a full preemptible fragment,
with four words owed ahead of it. The plan puts the flag in cycle 1.

.. list-table:: Worst-case express latency in the plan
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - Express word 0 written. The engine chooses an 8-word fragment with four words owed.
   * - 1
     - The express pending flag is seen.
   * - 1 to 4
     - The four owed words leave the pins.
   * - 1 to 8
     - The fragment's eight reads.
   * - 5 to 12
     - The fragment's eight words leave the pins.
   * - 8
     - Last read of the fragment with four words owed. The choice takes the express frame.
   * - 13
     - The express header leaves the pins behind the fragment's last word.

The header reaches the pins in cycle 13, or in cycle 14 when a bank collision delays it.
An engine with two words or fewer ahead of its aligner loses at most one collision in a
row, because the engine that beat it moves on to the next bank, or starts again in the
same bank and loses the tie. An engine with more words ahead can lose more, but each such
read still reaches the aligner before the words ahead of it have left. The second reads
make up the lost cycles. The table assumes that buffer word 0 is written when the flag
rises. The header word needs no other buffer word (see `Bad express frames`_), so a pause
in ingress after word 0, such as a lane metaframe boundary, delays later words but not the
header. A frame of 11 bytes or fewer also needs its end report, which comes with its push
and so before the header can leave. That leaves two cycles of margin
against the specification's limit of 16 cycles. The bench places frames of 1 to 11 bytes
just before a metaframe pause, with the next frame's descriptor beside their end, in
``test=short_express``.

In the RTL the flag takes three cycles from the write instead of one. The packet buffer's
count includes word 0 from cycle 1, the burst unit registers the push in cycle 2, and the
scheduler registers the flag in cycle 3. Every cycle of flag delay moves the whole table
by one cycle, so the RTL's worst case is cycle 15, or 16 after a collision, which meets
the limit with no margin when word 0 is written in the cycle that the buffer write port
takes it. The latency counts from that take, so each cycle that word 0 waits in the write
queue adds one. Word 0 therefore goes ahead of every other queued word (see `Bank
access`_), but a primary read of bank 0 still cancels its write. When both engines read
bank 0 in the cycle of the take and in the next, or an older word for bank 0 is written in
the cycle of the take, word 0 is written two cycles late, and later still behind earlier
express words (five cycles once in the workload). The written count also stays at zero while
queued words of an earlier express frame of the other port lose their banks to that port's
own reads, so the flag can rise five cycles late even when word 0 is written at once. A
frame that meets this and the worst case of the table reaches the pins in cycle 17 or
later, over the limit. The workload reads 17 cycles at 6 of 48 seeds, and the misses are
listed in ``signoff/pending``. In backlogs of short frames on both ports the latency has no
bound. Both engines start every short frame in bank 0, and word 0 waits behind every older
queued word for bank 0, each of which is written only in a cycle in which neither engine
reads that bank. A frame of 9 to 24 bytes takes two egress words, so each engine can read
bank 0 in every second cycle and the two engines together in every cycle for as long as
both backlogs hold such frames. ``test=express_short`` and ``test=express_short_two`` hold
both framers for 350 frames of 9 to 40 bytes for six or two ONUs a port, then release them
while 350 more arrive with one in ten express, and ``+length_max=N`` sets the longest frame.
The largest latency seen is 58 cycles, in ``test=express_short_two`` with ``+length_max=24``
at seed 79 on ``5fa662f``, and 28 cycles with frames of up to 40 bytes, in
``test=express_short`` at seed 23.

Each engine measures the latency from the cycle in which the buffer write port takes the
frame's word 0 (``write_valid`` and ``write_ready`` high) to the cycle in which its header
is accepted at the pins, and keeps the largest value in ``EXPRESS_LATENCYn``. It counts
only frames that find no other express frame waiting on their port and see ``egN_ready``
high throughout. An express frame of the port that is still leaving the pins counts as
waiting, so a frame queued behind it is neither held to the limit nor counted. A frame is
also left out when another express frame of its port is chosen ahead of it, and express
frames for the other port do not disturb the measurement. The bench takes the larger of the two
registers as its express latency figure and holds it to 16 cycles. ``test=express_busy``
sends express frames of 1 to 160 bytes while both engines stream backlogs of long
preemptible frames, so that word 0 often meets a read of bank 0 or a chosen write at its
take. ``make take-check`` binds a second count into a copy of the bench, started at the
take of word 0, and compares the register with it for every measured frame.

Egress throughput
=================

Each port must send one word in every counted cycle. The bench counts a cycle when the
port's framer is ready and at least one whole frame for the port is available, which a
frame is from 64 cycles after its last word reached the lane pins. The 64 cycles cover the
ingress pipeline and the four egress stages of an idle port. A cycle is not counted while
the XGEM frame on the pins is an express frame that is not yet available, because such a
frame is cut through. Its words arrive at the ingress rate, at most 98.5 Gb/s or about 0.82
egress words a core cycle, so the port must wait for them. Its header leaves before the
frame is received (see `Bad express frames`_), so these cycles begin at the header.

The bench checks the rate over the workload and in directed runs: one ONU's backlog
(``test=onu_backlog``), two ONUs alternating at a DRR quantum of 200 bytes with frames of
121 to 128 bytes, so that most visits end between a frame's 120-byte fragment and its
one-word last fragment, drained one port at a time (``test=visit_tails``), and backlogs of
short frames at small quanta (``test=drr_rates``). Each ``test=drr_rates`` case builds a
backlog of 60 frames a port behind a held framer and drains it, on port 0 and then on
port 1, or once on both ports at once. ``test=drr_fours`` repeats the four-ONU case on
one port at a time in a run of its own. The figures in the table are the lowest rates seen
for each case, from bench runs of ``2aa744b``. ``test=parked_visits`` drains 250 backlogs of
one frame of 1,200 to 1,518 bytes for each of 16 ONUs at a quantum of 256 bytes, one port at
a time, so that most visits resume a parked frame and many end with a short last
fragment.

.. list-table::
   :header-rows: 1

   * - Traffic in ``test=drr_rates``
     - One port
     - Both ports
   * - Two ONUs of 65 to 72-byte frames at a quantum of 128 bytes
     - 1.0000
     - 1.0000
   * - Four ONUs of 41 to 56-byte frames at a quantum of 256 bytes
     - 1.0000
     - 0.961 to 1.000
   * - Two ONUs of 121 to 128-byte frames at a quantum of 128, 140 or 160 bytes
     - 1.0000
     -
   * - The same frames at a quantum of 200 bytes
     -
     - 0.9982 at seeds 1 and 4, otherwise 1.0000

Two cases fall short. With four ONUs of four-word frames on both ports, a frame leaves
every four cycles, and each frame's head needs a link read. The scheduler has one link
read under way at a time, three cycles from one start to the next, and both schedulers and
both engines share the link RAM, so a read often waits a cycle for it. The read of the
next ONU's head then finds no free slot before that ONU's visit opens, and the visit's
first frame waits for its dequeue read.

The case at a quantum of 200 bytes falls short at the end of a drain. The two ports drain
in step, and each engine's last two fragments are the one-word last fragments of its two
ONUs' last frames, which both lie in bank 7. The two engines start runs in that bank in the
same cycles, and the starts take turns, so one engine's two reads each wait a cycle. A
fragment of one read has no second read to make up the cycle. Nor is the second of the two
chosen one read early, because the engine never chooses early when both fragments end a
frame and the second takes one read (the scheduler takes one last cell a cycle). One cycle
is therefore lost on one port.

``test=parked_visits`` falls short at the end of some drains, by one to nine cycles in one
to three of its 250 backlogs at six of seeds 1 to 8 (0.9938 to 0.9993 words a cycle). There
every frame left has only its last fragment of one to eight words, so each visit sends one
short fragment. The scheduler names its next ONU three to four cycles after the previous
next ONU's visit opens, which is then one to four cycles before the new next ONU's offer,
and a parked state must still be read from the context memory, behind any write-back,
before its fragment is ready. Over the rest of a drain the next ONU is named early enough,
and the follow builder has its fragment ready when the visit moves on. The miss is listed in
``signoff/pending``.

Context and queue table
=======================

Context entries
---------------

A suspended frame's position is kept in the port's context SRAM entry for its ONU.

.. list-table:: Context entry, 128 bits
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[127:104]``
     - Reserved
   * - ``[103:96]``
     - Link after the cell of the last word read, so that a resumed fragment needs no
       link read
   * - ``[95:32]``
     - Up to 8 bytes read from the buffer but not yet sent
   * - ``[31]``
     - Suspended, the frame has fragments left
   * - ``[30:23]``
     - Cell of the last word read, or the frame's first cell
   * - ``[22:16]``
     - Index in the frame of the next word to read
   * - ``[15:5]``
     - Bytes sent
   * - ``[4:1]``
     - Count of bytes held in ``[95:32]``
   * - ``[0]``
     - Reserved

The frame's length and port-ID stay in the information entry of its first cell. A
fragment of 120 payload bytes ends in the middle of a 16-byte word half of the time, so
the entry holds the 8 bytes that were read but not sent. The 7-bit index wraps to 0 after
word 127, so the last fragment of a frame of 2,041 to 2,048 bytes resumes at index 0 with
8 bytes held, and an index of 0 marks a frame's start only with no bytes held
(``test=long_frames``). The engine writes the entry back
in the cycle after each preemptible fragment has left its aligner, with the suspended bit
clear at the frame's last fragment, and the write has priority over a context read. The
context memory keeps its contents through a reset, so a 256-bit map in flops marks the
entries that hold a suspended frame, and a core reset clears it.

The engine prepares fragments ahead in two builders. The follow builder prepares the
successor of each committed fragment that leaves its frame unfinished, from the position
and link that the commit carries. The stage builder gathers the ONU that the DRR offers,
or ahead of time the scheduler's prefetched next ONU. While the stage builder holds the
offered ONU's last fragment of a frame, the follow builder gathers the next ONU ahead
instead, and keeps it when that fragment is committed. The next ONU's first fragment is
then ready when its visit opens, whether it resumes from a pending entry, from the context
memory or at its head frame. Each committed fragment enters a pending list of eight
entries, in commit order, which holds the ONU, the position after the fragment and the
link after its last cell, and leaves the list in the cycle its context write happens. A builder takes an ONU's state
from that ONU's latest pending entry when it is suspended, else from the context entry
when the suspended map is set, else it starts the head frame at the scheduler's head cell.
A builder that starts a head frame takes the scheduler's read of the head's link as it
returns, so that it need not wait for its own read of the same cell. Its first fragment is
then ready when the frame information arrives, two cycles after the offer. With the link
RAM free, one ONU's head frames are committed one every four cycles when each is a single
fragment in one cell, and one every nine cycles when each has two cells and two fragments.
A backlog of one ONU therefore keeps one word a cycle on the pins with frames of 41 bytes
or more (four words or more) and with frames of two cells (ten words or more). The bench
checks this in ``test=onu_backlog`` with 130-byte frames, and with 41 to 56-byte frames
beside long frames on the other port, over 48 seeds. A waiting dequeue that the read
started ahead resolves must start no read of its own. Its read of the committed cell would
take the link port from the next head's read, which then returns after that head's commit,
and the backlog settles at one frame every six cycles (0.90 to 0.94 words a cycle at four
of 48 seeds before this rule). The scheduler asserts the rule in simulation.
A fragment resumed from a pending entry reads its held bytes again from the buffer, as the
word before its next word. A fragment is committed only when a builder holds exactly the
offered ONU and frame and has worked the fragment out, so at most one fragment is committed
every two cycles, and fragments reach the pins in commit order. Because every fragment
parks its position, an express frame between two fragments needs no extra step.

Queue table
-----------

Each scheduler is the only writer of its own queue table (review R5). The burst unit
sends it enqueue requests. The scheduler holds the entries of the ONU it is visiting and
of the next one in registers. An enqueue to either of these ONUs is applied to the
registers, and its link write goes out at once. Every other enqueue runs through one
read, data and write sequence. That sequence waits while a prefetch, a write-back or a
link write touches the same ONU, and ``enqueue_ready`` stays low meanwhile. Each port
takes one enqueue at a time. The queue table port serves, in order, a write-back, an
enqueue write, an enqueue read and a prefetch read.

The scheduler reads the link of the head frame's first cell ahead, so that the next head
is known at once when a single-cell frame's last fragment is committed. It starts this
read in the cycle that names the new head, whether a commit or a returning link names it,
and a read may start in the cycle in which the previous one returns. A read started a
cycle later meets the engine's own read of the same link and can lose the link RAM to it,
and one ONU's frames of four words then left one every five cycles. For a longer frame
it starts the link read of the committed last cell in the commit cycle itself. The offer
is withdrawn until the link returns, for three cycles when the link RAM is free, and the
engine sends the fragments that it has already prepared meanwhile. The visit does not move
on to another ONU while it waits, so the DRR order stays as stated above. When no other
ONU is active, the scheduler starts a new visit to the same ONU at once.

The scheduler also reads the link of the prefetched next ONU's head while that ONU waits,
at the lowest priority of its link port, and the visit opens with that link. A visit often
opens with the last fragment of a one-cell frame, which is committed at once, and the next
head would otherwise wait for a read. An enqueue to the next ONU whose only frame is its
head forwards the new frame's first cell into that link. The link of a head that is also
its queue's tail names no cell of the queue, and often a free one, so the scheduler keeps
no such link, for the visited ONU or the next one, until an enqueue forwards the real one.
The bench drains backlogs of one single-cell frame for each of a port's 256 ONUs in
``test=onu_heads`` and checks after each that ``FREE_CELLS`` reads 256. A read for the visited ONU's head
can take over a request for the next ONU's head link that the link RAM has not yet
accepted, and that read is made later.

Protocol model
==============

The queue table and the engine's parked state are model-checked in Murphi (rumur). ``make
model`` runs three models outside CI in about 20 minutes. In its base
configuration every model checks ownership, data, order and deadlock at two ONUs, one
express queue and frames of three fragments, and every model run must finish within five
minutes.

* The message model covers the requests and grants between the burst unit, the scheduler
  and the engine as messages on ordered channels. A message that a state does not expect
  is an error.
* The planned pipeline model follows the context pipeline and the queue table as the
  architecture first planned them, with one read-modify-write sequence per queue table
  operation and one context read per DRR pick. The RTL no longer uses this pipeline. Its
  counterexamples are the bench cases of ``test=cases``.
* The builder pipeline model follows the RTL cycle by cycle. On the scheduler side it holds
  the queue table, the current and next entries in registers with enqueue forwarding into
  them, the enqueue update sequence, the write-back, the prefetch, the three-stage active
  ONU search, the head's link read ahead and the dequeue link read, which starts in the
  commit cycle. On the engine side it holds the follow and stage builders with their
  epochs, the information and link reads, the pending list of eight entries, the context
  memory with its map of suspended entries, the candidate queue, the express choice with
  its window, the fragment records and the parking of held bytes. It has only the stalls
  and bypasses of the RTL. The scheduler starts the read of a new head's link in the cycle
  that names the head, a link read may start in the cycle in which the previous one
  returns, and a builder of a head frame takes the scheduler's read of the head's link as
  it returns. It does not hold the scheduler's read of the prefetched next ONU's head
  link.

The builder pipeline model names a frame's fragments instead of counting bytes. A frame of
three fragments is 241 bytes in two cells, sent as 120, 120 and 1 bytes (8, 8 and 1
words). A frame of one fragment is 64 bytes in one cell. The DRR quantum is 240 bytes, and
an express frame takes 5 words. The context memory starts with a stale entry, so that a
read which the map of suspended entries does not allow shows as an error.

.. list-table:: Checks of the builder pipeline model
   :header-rows: 1
   :widths: 16 84

   * - Check
     - What fails it
   * - Ownership
     - Two builders hold the same frame of one ONU, or two pending entries hold the same
       position.
   * - Data
     - A committed fragment starts from a cell, a link or held bytes that differ from the
       frame's true position. The held bytes sent with a fragment belong to another
       fragment. The parked state is written for another fragment. A queue table entry is
       read back with the wrong head or tail. A link is written behind the wrong cell, or
       the next head comes from a link that was never written. A stage load falls in the
       cycle of a context return.
   * - Order
     - A fragment is committed or sent twice, skipped, or out of order, or the frames of an
       ONU leave out of order.
   * - Deadlock
     - More than 20 cycles pass without an egress word while work is left and the framer
       is ready, the read stream is free and the link and information RAMs are free. The
       longest such wait
       in the model is 20 cycles, from the first enqueue into an idle port to its first
       word while further enqueues keep the queue table busy.

Each configuration also states what it must reach: a stage that resumes from a pending
entry, a follow builder that gathers a head frame, a follow builder that gathers the next
ONU ahead, five pending entries, an express frame chosen ahead of waiting fragments, an
enqueue that waits for the queue table, a dequeue that waits for its link, a prefetched
next ONU, a builder that takes the scheduler's read of a head's link, and a scheduler link
read that starts in the cycle in which the previous one returns. Every configuration except
four ONUs must also make a head frame of two cells ready on the scheduler's read of its
link in the cycle its length arrives. The four-ONU and busy-port configurations must also
read a parked state back from the context memory, into each builder. The configurations
with two frames an ONU must start a head's link read in the cycle in which a returning
dequeue link names the head. The one-cell configuration must forward an enqueue into the
link of a one-cell head, must start a head's link read in the cycle in which a commit
names the head, and must start one in the cycle in which the early read resolves a waiting
dequeue. A run that misses any of these fails. The table gives the states and wall
seconds of the model run of the RTL of ``d90951a`` (model run s11b), made on two threads
beside the flow's routers.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 40 26 16 18

   * - Configuration
     - Result
     - States
     - Time (s)
   * - Messages
     - pass
     - 207,362
     - 1
   * - Planned pipeline
     - pass
     - 233,007
     - 1
   * - Planned pipeline without the engine bypass
     - start of a frame that is not queued
     - 47,452
     - under 1
   * - Planned pipeline without enqueue forwarding
     - held frame and queue head disagree
     - 61,888
     - under 1
   * - Planned pipeline without forwarding from a dequeue to an enqueue (R5)
     - start of a frame that is not queued
     - 118,579
     - 1
   * - Planned pipeline without dequeue forwarding
     - start of a frame that is not queued
     - 67,684
     - 1
   * - Builder pipeline
     - pass
     - 2,957,818
     - 204
   * - Builder pipeline, one-cell frames
     - pass
     - 4,127,461
     - 107
   * - Builder pipeline, four ONUs
     - pass
     - 2,415,636
     - 69
   * - Builder pipeline, busy ports
     - pass
     - 1,714,590
     - 115

The builder pipeline configurations differ as follows.

.. list-table:: Builder pipeline configurations
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Size and stalls
   * - Builder pipeline
     - Two ONUs with two frames each, one express frame, and a framer that may drop ready
       in any cycle.
   * - One-cell frames
     - Each frame is of one or three fragments, with the framer always ready. Only this
       configuration resolves a dequeue from the head's link read ahead and uses its
       forwarding.
   * - Four ONUs
     - Four ONUs with one frame each, with the framer always ready.
   * - Busy ports
     - Two ONUs with one frame each. The read stream may hold the choice back in any cycle,
       and the burst unit or the other port may take the link and information RAMs in any
       cycle.

Each fault run removes one mechanism of the RTL from the builder pipeline model and must
report a violation of the named check. Every fault run reported its violation in the last
``make model`` run.

.. list-table:: Fault runs of the builder pipeline model
   :header-rows: 1
   :widths: 40 60

   * - Mechanism removed
     - Reported violation
   * - The stage takes an ONU's state from its latest pending entry (``PENDING_FORWARDING``)
     - Order, a fragment repeated at commit
   * - A commit of the stage's ONU drops the stage (``STAGE_DROP``)
     - Ownership, two builders hold one frame
   * - An enqueue to the current or next ONU goes to its registers (``ENQUEUE_FORWARDING``)
     - Data, a queue table entry read back with the wrong tail
   * - The map of suspended entries gates the context read (``CONTEXT_LIVE_MAP``)
     - Order, a fragment repeated at commit
   * - A stale information or link return clears its builder's busy bit (``STALE_RETURN_CLEARS_BUSY``)
     - Deadlock, no word for more than 20 cycles
   * - The stage keeps a next ONU that it already holds instead of loading it again (``STAGE_HOLDS_NEXT``), four ONUs, one frame each
     - Data, a stage load in the cycle of a context return, after 51 cycles
   * - A builder takes the scheduler's read of a head's link only for its own head cell (``HEAD_LINK_CELL_COMPARE``)
     - Data, a resumed position holds the wrong link, after 25 cycles
   * - A dequeue resolved by the early read starts no read of its own (``DEQUEUE_SPEC_GUARD``), one-cell frames
     - Order, a dequeue read of a cell whose link the early read returned

One further run moves a mechanism instead of removing it. With ``HEAD_LINK_ON_RETURN``
false, the builder takes the head's link a cycle after it returns, from the link RAM's
output register as it is in that cycle. No check of ownership, data, order or deadlock
fails with this change in any of the four configurations. The run must instead miss the
reach check of a head frame of two cells made ready on the scheduler's read as its length
arrives, and it does (3,100,597 states, 135 s).

The planned pipeline model found these rules for the planned pipeline.

* Queue table forwarding must cover every read-modify-write of one entry that is in
  flight, not only an enqueue during a dequeue. An enqueue right behind an enqueue loses
  the first frame, an enqueue during the dequeue of the last frame sends it twice, and a
  DRR pick read just before a dequeue restarts the old head.
* The engine takes no pick of an ONU whose dequeue is requested or in flight.
* When the pick names the ONU whose frame the engine still holds, the engine continues
  that frame from its registers and ignores the stale context word.
* A context entry is written at every fragment end where the engine leaves a frame, and
  marked empty at frame end, or a stale entry resumes a finished frame.
* When the next frame comes from the ONU that just finished, the planned pipeline leaves
  up to 13 idle cycles. The RTL reads the head's link ahead instead (see `Queue table`_).

No run of the builder pipeline model found a counterexample against the RTL's scheme, so
it adds no bench case.

The builder pipeline model showed the following, and its writer had to decide these
points.

* At two ONUs with three-fragment frames and a 240-byte quantum, a stage never reads a
  parked state from the context memory, because the ONU's latest pending entry is still
  in the list when the DRR returns to it. The context path is reached with four ONUs, or
  when the read stream holds the choice back. Both are therefore separate configurations.
* The read stream, the bank arbiter, the prefetch queue and the aligner are reduced to a
  queue of fragment records from which one word leaves in each cycle that the framer is
  ready. A choice may be made in any cycle in which the window is open, with at most four
  words owed and at most three fragments chosen ahead, which includes the early choice
  beside the last read. The builder pipeline configuration always chooses in the first
  such cycle, and the busy-port configuration may choose in any later one.
* A stale information or link return still clears its builder's busy bit, or the builder
  never asks again. The fault run with this removed shows the stall.
* In the RTL a stage load and a context return of the old epoch can fall in one cycle.
  The load's flags win and the returned contents are written last, so a stage loaded from
  a pending entry or at a head frame would take the old ONU's position. The model keeps
  this order and stops on such a cycle, and no configuration reaches one. The rule that
  the stage keeps a next ONU it already holds rules it out. With that rule removed the
  model reaches the cycle (fault run above), while removing the idle-follow gather or the
  commit hold on gathering, or a context read one cycle slower, does not. The model shows
  this at two and four ONUs with its own frame shapes, not at 256.
* The follow builder that gathers the next ONU ahead shares the one context request with
  the stage. A stage read that a write-back holds off is never replaced, because the follow
  builder gathers ahead only once the stage's fragment is worked out. A stage read asked
  for while a write-back holds off the follow builder's read replaces that read, and the
  follow builder drops its target, which is gathered again later. The follow builder is
  loaded with the successor of a push in any cycle, so on the follow builder a load wins
  over a context return of the old epoch in the same cycle.
* A dequeue that the held link resolves must start no read of its own. In the model of the
  RTL of ``32f20da`` the registered dequeue request took the link port in that cycle, so
  the early read for the new head never started (its reach check was never hit), which is
  the cause of the lost cycles in `Context entries`_. With the rule in place, the one-cell
  configuration reaches that early read, and a copy without the rule fails the check that
  no such dequeue read starts.
* A builder that takes the head's link a cycle late still commits correct positions in
  every configuration. The late take costs only cycles, which the checks of ownership,
  data, order and deadlock do not measure.

The builder pipeline model leaves out the second port except as a busy link and
information port, bank collisions, the prefetch queue depth, express reception (an
express frame is written whole before it is pushed), bad frames, drops, resets, the
release and freeing of cells (no cell is used twice), more than one express queue and
other quantum values. Where the RTL and the model may differ, the model is the weaker
check: its choice and word timing in the builder pipeline configuration follows a free
read stream, and an RTL change to the scheduler or engine must be followed in the model
by hand.

Drop rules
==========

A dropped frame frees its cells and is counted once. Every frame whose descriptor arrives
is also counted in ``FRAMES_IN``.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Condition
     - Counter
     - Outcome
   * - Descriptor while ``CONTROL.ingress_enable`` is 0 (sampled at the descriptor, not
       at SOP)
     - ``DROP_DISABLED``
     - Frame discarded, open frames finish
   * - Express frame whose queue is at or above ``EXPRESS_QUEUES``, ``L`` of 0 or above
       2,048, or a frame that ends before its descriptor, whatever ``ingress_enable`` is
     - ``DROP_DESCRIPTOR``
     - Frame discarded
   * - Express frame whose queue is full, or whose cells are not all free at its first
       word
     - ``DROP_EXPRESS_FULL``
     - Dropped before its push
   * - Express frame with no data word
     - ``DROP_LENGTH``
     - Dropped, never pushed. If its cells are not all free, ``DROP_EXPRESS_FULL`` may
       count it instead, by where its end falls
   * - Interleaved burst on an open preemptible frame
     - ``DROP_INTERLEAVE``
     - Open frame dropped
   * - CRC24 error or EOP with error on a preemptible frame
     - ``DROP_CRC``
     - Frame dropped
   * - Preemptible frame whose received length differs from ``L``, or cut by a lost or
       reset lane or a word with a header error
     - ``DROP_LENGTH``
     - Frame dropped
   * - Preemptible frame that needs a cell while the free count is at or below the reserve
     - ``DROP_FULL``
     - Frame dropped
   * - Any bad express frame
     - ``EXPRESS_BAD``
     - Sent with inverted FCS
   * - Word arriving at a full elastic buffer
     - ``LANE_OVERFLOWn``
     - Words dropped up to the next sync word

Clocks and crossings
====================

The clocks are asynchronous to each other. No clock group or false setup path is declared
between them. Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
900 ps, with its hold left to the synchroniser. That bound is also the limit of the eight
Gray pointer buses from source flop to first synchroniser, and their bit-to-bit skew limit
of 150 ps is a variable in the constraints that the Gray pointer report reads.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Period in the constraints
     - Setup uncertainty
     - Sinks (estimate)
   * - ``core_clk``
     - 1,071.67 ps
     - 32.15 ps
     - 9,000 flops and 22 SRAM clock pins
   * - ``lane_clk0`` to ``lane_clk3``
     - 2,598.4 ps (384.8 MHz plus 100 ppm)
     - 77.95 ps
     - 600 each
   * - ``hclk``
     - 2,500 ps
     - 75 ps
     - 1,500
   * - every clock in mode ``shift``
     - 10,000 ps
     - 300 ps
     -

Hold uncertainty is 8 ps everywhere. Skew within each domain is at most 80 ps, and the
insertion delay of ``core_clk`` and of each lane clock is at most 350 ps. Every cell and
net is derated by 5% early and late, and the typical-only SRAM views by 10%.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 22 44

   * - Signals
     - Direction
     - Scheme
   * - Gray write pointer of each lane, 6 bits
     - lane to core
     - Gray code, two-flop ``sync_bit`` per bit
   * - Gray read pointer of each lane, 6 bits
     - core to lane
     - Gray code, two-flop ``sync_bit`` per bit
   * - Elastic buffer words
     - lane to core
     - Two-clock SRAM, read only behind the synchronised write pointer
   * - Reset pins
     - pin to every domain that they clear
     - Two-flop ``reset_sync`` per domain
   * - ``CONTROL``, ``EXPRESS_RESERVE``, ``DRR_QUANTUMn``
     - hclk to core
     - Held word qualified by a toggle handshake
   * - ``METAFRAME_LENGTH``
     - hclk to each lane
     - Held word qualified by a toggle handshake
   * - Counter and level reads
     - core or lane to hclk
     - Snapshot qualified by a toggle handshake
   * - ``LANE_STATUS`` bits, domain reset levels
     - core or lane to hclk
     - Two-flop ``sync_bit``

Clock trees
-----------

The ``core_clk`` tree is built by script, not by the stock tree builder, so that every
register stands at the same depth. A BUFx24 at the pin drives a trunk to a BUFx24 at the
centre of the registers' span. The taps are split at their median x, and each half at its
median y, into four quadrants, and each quadrant buffer drives four branch buffers of about
eleven taps each. The root, centre, quadrant and branch nets are routed at the layer's
minimum width and spacing. The deck forbids a width that is an even integer multiple of
the minimum (rule W.3 of M4 to M7), and double width also broke the rectangle-only rule of
M4 and M5 where wires and vias join (run route-5). At double spacing, global routing met an
overflow at branch buffer inputs in each round of its overflow iterations and took 59
minutes, against 8.6 with the default rule (run route-18). Global route puts
these nets on M6 and M7, whose resistance is about 60% of M4's and M5's: on M4 and M5 a
quadrant buffer's net reached its farthest tap with 179 ps of slew (run route-7).

Global route may leave nets that reach clock gates on M4 and M5 (route-9's tap nets stayed
there), so the taps are kept small enough for either layer pair. The taps' loads (clock gates, group
buffers and memory taps) are halved until each group fits a 25 um square, carries at most
24 fF of pins and lies on one side of every SRAM, and each tap is a BUFx24 at the centroid
of its loads. Every tap net then reaches its loads with at most 33 ps of slew at TT on
global-route parasitics (171 taps, run route-10, where 147 tap nets run mostly on M6 and
M7) and at most 29.3 ps with every clock wire estimated on M4, where route-9's 32 fixed taps
of up to 37 loads and 112 um reached theirs with up to 448 ps. ``scripts/report_tap_nets.tcl``
(``make tap-nets``) measures it and fails on any load pin over 60 ps, on a tap net over
the span or pin bounds, on a pad on a tap net, and on a tap net that the SPEF leaves
without parasitics.

Each clock gate stands on a tap and drives BUFx16f leaves of at most 24 registers, and the
ungated registers hang behind BUFx16f group buffers of at most 96 registers within 30 um.
No gate copy, group buffer or leaf net reaches across an SRAM: in route-7 two gate copies
drove leaves on both sides of the cell-list RAMs, and those leaves were the latest. Each
SRAM clock pin has a BUFx16f beside it, and these buffers are grouped by distance within
25 um (each lane's two register files, the banks on either side of each channel, the
cell-list pair and the queue-table pair), each group behind a memory tap (BUFx16f) that
hangs on a tap like a clock gate. A memory tap outside its registers' span stands at the
span's nearest edge. The south row's clock pins lie at the far end of channels 84 um
deep, so their memory taps stand at the channels' mouths and the tap nets stay above the
row. Before balancing, a register and an SRAM are thus seven cells below the pin (root,
centre, quadrant, branch, tap, gate, group buffer or memory tap, then leaf or SRAM
buffer).

A core clock gate whose registers spread over more than 30 um is copied, one copy for each
cluster of its registers, and every copy takes the same enable and scan enable. The
placer puts some gates' registers 100 um apart, and the leaves of such a gate set the
latest arrivals. The 172 core clock gates of the RTL become 747 in the layout, 575 of them
copies (run route-10; 673 in route-4). The
gate copies are logically the same gate, so every register keeps its clock and enable.

The lane clocks and ``hclk`` use the stock builder. The nets behind their clock gates are
given to the builder as well, because it builds no tree behind a gate that is not listed.

Leaves are balanced three times: after the tree on the placement estimate, before any
hold repair, after global route on its parasitics, and in the routed ECO on the extracted
layout, ahead of its repairs. The repairs after global route moved cells and routed long
tap nets again, which shifted a whole branch by about 20 ps in route-5. The legalisations
after global route and in the routed ECO therefore lock every cell that a repair neither
added nor resized. Each time, the target is the 98th
percentile of the leaf arrivals, and every leaf more than 50 ps below it gets a pad buffer
toward 25 ps below the target (BUFx4 in LVT where that is over 35 ps away, BUFx2 in SLVT
otherwise), for up to six rounds. A branch whose leaves all lie below gets one pad
between its gate or group buffer and its leaves, so that no pad hangs on a tap net (in
route-9 such pads were the farthest loads of many taps). Padding toward the single latest
leaf (run cts-3) let one outlier raise the whole tree, to 454 ps.

With the pin in the middle of the north edge, the balanced core tree reads 56.6 ps of skew
and 317.9 ps of insertion at SS after global route, and 49.5 ps and 234.0 ps at FF (run
route-10, global-route parasitics, leaves from 258.8 to 317.9 ps). These figures are not
yet confirmed on a routed, extracted layout: route-4's tree read 48.9 and 321.1 ps at SS
after global route, and its successors routed to about 104 ps of skew and 382 to 395 ps of
insertion (runs route-5 and route-7), because their tap nets stayed long on M4 and M5.

The lane word inputs need a data delay, because the PHY launches each word at the lane
clock pin and the block captures it after its lane tree. After the tree, a chain of hold
buffers is put behind each lane input's port buffer and grown until every input has
30 ps of hold slack at FF, and each chain is checked against setup at SS (route-3: five to
seven stages an input, 1,654 in all, with 608 ps or more of setup slack left at SS).

Resets
======

The reset pins are active low and asynchronous. Every flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous one. Each pin enters a two-flop
``reset_sync`` in every domain that it clears. The first flop feeds only the second, and
every domain acts on the second flop alone. Both sides of an elastic buffer must be
reset together or the Gray pointers disagree (review R7). A lane reset is therefore also
synchronised into ``core_clk``, where it holds that lane's read side, and ``core_rst_n``
into each lane clock, where it holds every write side. The ``clock_gate`` wrapper opens
the gate while its domain is in reset, so that gated registers take their reset (review
R8).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 40 42

   * - Pin
     - Clears
     - Minimum length
   * - ``lane_rst_n[i]``
     - Lane ``i`` in ``lane_clk[i]``, its read side and deskew state in ``core_clk``
     - 8 cycles of ``lane_clk[i]``, which is 19 core cycles. The lane clock must run.
   * - ``core_rst_n``
     - ``core_clk`` and every lane's write side
     - 20 core cycles and 8 cycles of the slowest lane clock
   * - ``hresetn``
     - ``hclk``
     - 8 cycles of ``hclk``

Each synchroniser asserts its domain reset within four edges of its clock after the pin
falls. With 8 lane cycles the two sides of a lane's buffer are in reset together for at
least 12.5 ns, and both pointer synchronisers sample a constant zero when they are
released. The core reset needs 20 core cycles for the core's own pipelines and
handshakes. The AHB slave needs four of its 8 cycles. Two edges assert its reset, and up
to two more reload its capture flops from any start state. A lane reset with its clock
stopped would leave the write side unreset, and the read side would replay old entries.

.. list-table:: A reset alone
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Effect
   * - ``lane_rst_n[i]``
     - Lane ``i`` loses word lock and metaframe sync, and its buffer empties. Alignment of
       all four lanes drops and returns at the next common metaframe boundary after lane
       ``i`` has locked again. An open preemptible frame is dropped, and an open express
       frame ends bad. ``LANE_OVERFLOWi`` is cleared. Frames already in the buffer are
       sent.
   * - ``core_rst_n``
     - Every core unit returns to reset. The buffer, queues and express queues empty,
       all cells are free, and frames in flight are lost. Every lane loses lock. Core
       counters, ``LANE_OVERFLOWn`` and ``EXPRESS_LATENCYn`` are cleared. The core and
       lane configuration takes its reset values and then the programmed values again.
       The upstream bus keeps passing, because its stages have no reset.
   * - ``hresetn``
     - The registers in ``hclk`` return to their reset values, and those values are sent
       to the core and lanes. Traffic continues, and counters are not cleared. A
       transfer in progress is discarded.

No port accepts a transfer while the logic behind it is in reset. Lane words are ignored
while the lane's domain reset is active, ``egN_valid`` is low while the core is in reset,
and the AHB slave executes no transfer while it is in reset. The slave leaves reset one
``hclk`` edge after it first samples ``hresetn`` high, so the first transfer of a master
is sampled while the slave is still in reset. The slave captures the address phase in
flops that its reset does not clear and holds that transfer for one cycle with
``hreadyout`` low, so that it completes after the reset instead of being lost. The
interface document gives the cycle-exact rules (review R9 and second review, case 4).

Test
====

The block has full scan with nine chains, and no chain crosses a clock domain. Chains 0 to
3 run on ``core_clk``, chain 4 on ``hclk`` and chains 5 to 8 on ``lane_clk0`` to
``lane_clk3``. No lockup latches are needed. Flops are swapped to ``SDFH`` scan flops by
an odb script after floorplan and stitched by location after global placement, because
``scan_replace`` does not work on ASAP7. The scan ports stand in the RTL with
``scan_out`` tied low.

``test_mode`` holds every domain reset inactive, so that scan controls every flop.
``scan_en`` drives the test enable of every clock gate, so that gated flops shift. Clock
gates are instantiated in the RTL through the ``clock_gate`` wrapper for every register
group of 8 bits or more with a shared enable whose timing allows it. A gate's clock runs
about 100 ps ahead of its registers' clock, so the fragment engine builders' contents and
link registers, whose loads follow late enables, are clocked ungated and hold by their
enables. In mode ``shift`` every clock pin runs at
100 MHz, and the scan ports have half the period each way.

You check the chains with ``make scan-flush``. It writes the netlist of the routed
database, follows each chain from its ``scan_in`` to its ``scan_out``, and checks that
every scan flop lies on exactly one chain, on the clock that the chain numbering above
gives, with its test enable driven from ``scan_en``. It then shifts a pseudo-random pattern
through all nine chains in simulation with ``scan_en`` and ``test_mode`` high. Each chain
must return the pattern after exactly its length, inverted when the chain holds an odd
number of inversions, because ``SDFH`` flops have only an inverted output.

``make reset-sim`` simulates the synthesised netlist in Icarus with four-state values from
an unknown start. It asserts every reset at its minimum length and then each reset alone,
and fails when a control output of either egress port, ``hreadyout`` or ``hresp`` is
unknown after its domain's reset has acted. It uses the netlist because Icarus does not
read the packed array parameters of the CRC24 step.

Floorplan
=========

The outline comes from a starting utilisation of 54% (cells, taps and macros over the
core) in a 3:2 aspect.

.. list-table:: Area estimate
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Each
     - Total
   * - Ten ``sram_256x128``, 16.72 x 84.0 um
     - 1,404 um2
     - 14,045 um2
   * - Four ``sram_256x32``, 8.36 x 42.0 um
     - 351 um2
     - 1,404 um2
   * - Eight ``sram_32x46``, 6.08 x 16.8 um
     - 102 um2
     - 817 um2
   * - 13,000 scan flops
     - 0.36 um2
     - 4,680 um2
   * - 36,000 other cells
     - 0.09 um2
     - 3,240 um2
   * - Total, cells rounded up to 8,000 um2
     -
     - 24,270 um2

At 54% the core is 44,940 um2, which in 3:2 is 259.6 x 173.1 um. Taps add about 0.5%,
and the floorplan script includes them when it sizes the core. The die adds a margin of
2.16 um on each side.

The RTL is frozen. A change to it after the freeze needs a reason from a report, the
design review or a failing test, stated with the change. The frozen RTL synthesised to
122,059 cells (run place-5). Four changes came after the freeze. In the first two the
placed timing missed the core clock on the engines' grant paths: the engine works its choice
out ahead and keeps its candidates in a ring (place-5, 148 ps short), and the engines send
their read banks one hot and make the next bank ahead (place-6, 60 ps short). The third
ranks a new fragment's first read as a starter, from the bench seed sweep, and the fourth
stops the scheduler's free queue of last cells from overflowing, from a bench check that
found a cell freed twice. The RTL now synthesises to 121,443 cells with ``EXPRESS_QUEUES``
at 8, its minimum, about twice the cell estimate above (run place-8). At 54% of that RTL
the core is 307.476 x 205.2 um (63,094 um2) and the die 311.796 x 209.52 um (65,327 um2).
This outline was fixed at RTL freeze and stands in the locked limits, so the floorplan step
takes it as given and reports the starting utilisation against 54%.

The eight banks and the two context SRAMs stand in one row along the south edge, 84 um
tall, as five facing pairs around pin channels of 10 um. The row is 10 x 16.72 + 5 x 10 =
217.2 um wide and stands flush with the east edge. The lane strip of 34 um runs the full
height of the west edge, so the core width leaves 259.6 - 34 - 217.2 = 8.4 um between the
strip and the row. The floorplan step stops when this spare width falls below 2 um (review
R10). The eight lane SRAMs stand in a column at the west edge, one pair per quarter of the
height, 134.4 um in all, with pins toward the lane logic. The logic band above the row is
89 um tall. The four ``sram_256x32`` stand in two facing pairs on the row, over the joints
of the bank pairs.

All pins of the large SRAMs lie on one 84 um edge, so the west member of each pair is
placed R180 and the east member MX (review R14). Their pins then face the channel with
``rd_out`` at its north end, next to the logic, and clock, address, write and chip
enables at its south end. Banks 0 to 7 run west to east, and the context pair ends the
row at the east. Soft blockages keep the channel mouths free of unrelated logic and leave
room for about five hold buffers at each SRAM input.

The logic band holds, west to east, the deskew and burst unit, the cell list, the two
schedulers and the two engines next to the east edge. Each engine's choice logic and read
select register sit above the middle of the bank row. The upstream bus crosses the row on
M7 without repeaters over the banks, and both its stages lie near the north edge, so that
the long span from the south pins falls in the first stage's cycle.

The first synthesis of the full design, with ``EXPRESS_QUEUES`` at 8, measured far more
than this estimate. The table compares it with the figures that the floorplan step then
derived (run ``place-1`` in the run table).

.. list-table:: Measured sizes
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Estimate
     - Measured
   * - Synthesised cells, without taps
     - 49,300
     - 110,609
   * - Flip-flops
     - 13,000
     - about 21,000
   * - Standard cell area with taps, after the scan swap
     - 8,000 um2
     - 14,514 um2
   * - Core at 54%, 3:2
     - 259.6 x 173.1 um
     - 300.2 x 200.3 um
   * - Spare width between lane strip and macro row
     - 8.4 um
     - 49.0 um
   * - Placed instances, with taps and buffers
     - about 48,000
     - 119,297

Most of the excess lies in flops and wide multiplexers that the plan did not count: the
express queues and the look-ahead registers of the two schedulers (about 3,800 flops
each at 16 queues), the prefetch, skid and context registers of the engines (about 3,200
each), the write queue and read registers of the packet buffer with their 8:1 selects,
and the sliding error windows of the lane receivers. The corrected planned size of the
block is therefore about 120,000 placed instances, within the ceiling of 96,000
synthesised cells times 1.5 that the sign-off limits allow.

Routing
=======

Signal nets route on M2 to M7 and the clock tree's own nets on M6 and M7. The global
router weighs each layer's resistance for critical nets, because without it the overflow
iterations of route-12a moved one of bank 6's read data nets over M2 and M3 as far as
(27, 117) um, to 1,550 ps of wire delay. The south banks' read data make most of the
overflow, and global routing takes about 35 minutes.

After global routing, slew and capacitance are repaired with margins of 25% and 20% and
with wires cut at 80 um, setup with a margin of 50 ps (threshold voltage swaps first,
then every move), and hold at both corners with a bound of new buffers. A repeater then
goes at the middle of the routed path of each net, at most 200, whose load pin slew reads
75% of its limit or more on global-route parasitics. route-11 lost 22 ps
of setup between global route and extraction, and its two slew pins lay on 165 and 191 um
nets whose estimate passed the 25% margin. Only new and resized cells are legalised, so
routed clock cells keep their place.

The M8 and M9 mesh and its V8 cuts are taken out of the detailed router's view and put
back after it, because the router loads every supply shape into each worker and keeps each
finished worker until its batch of about a thousand ends (a quarter of the die). Detailed
routing of the block then needs about 45 GB on eight threads, and each of its iterations
walks the whole die in about 20 minutes.

The routed ECO takes the routed database, extracts it (with the platform's resistance per
via cut, which the technology LEF leaves out) and repairs setup by threshold voltage swaps
alone, with a margin of 10 ps. The LVT, RVT and SLVT twins of a cell have the same outline
and pin shapes and differ only in the implant layer of their obstructions, so a swap keeps
every wire. The swaps are written to a list and applied to the router's database in a
process that only reads and writes the database, because with the global router's
incremental state open the swapped cells' nets lose their wires. On route-11, 397 swaps
took setup from -95.0 ps (528 endpoints) to -29.6 ps (33 endpoints), as both the ECO and
sign-off read it.

Repairs that need new cells (the rest of setup, hold, slew) are in the ECO but switched
off (``ECO_SWAPS_ONLY``), because their nets can be routed only by a full detailed route:

#. The router's own checker looks for shorts on tiles of 40 um, because the whole die at
   once needs more memory than the machine has.
#. Slew and capacitance are repaired first, on Steiner estimates for the nets the repair
   builds, then setup with every move and hold with a margin of 5 ps and a bound of new
   buffers. Only new and resized cells are legalised, and the wires of every net whose
   pins were added, moved or changed footprint, and of every net in a short, are removed.
#. Detailed routing runs in a process of its own on the saved database. A route of the
   changed nets alone, with every other net's guides cleared, counted 2.15 million
   violations on the wires it read back (eco-3), so ``ECO_REROUTE_ALL`` routes every
   signal net from its guides, in about 95 minutes. The routing is written before any
   check. Where the router stops with DRT-1231 or its checker finds a short that it did
   not flag before the ECO, the nets named are routed afresh in the next attempt, at most
   five times.

Power
=====

The block has VDD and VSS only, at 0.7 V, and drew 155 mW (2.5 W/mm2) on the workload in
run route-2. Rails run on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9, which
carry nothing else. The block is fed from the chip's bumps, and the static drop from the
bump pads is limited to 3% per rail, at the workload's power plus the SRAM power in the
table below.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Count
     - Each
     - Total
   * - ``sram_256x128``
     - 10
     - 4 mW
     - 40 mW
   * - ``sram_256x32``
     - 4
     - 1.5 mW
     - 6 mW
   * - ``sram_32x46``
     - 8
     - 1.2 mW
     - 9.6 mW
   * - All
     - 22
     -
     - 55.6 mW

Sign-off adds these figures to each SRAM's own Liberty power at the workload, which was
about 2.6 mW for a 256x128 or 256x32 and 3.7 mW for a 32x46 in run route-2. A lane
regfile therefore draws about 4.9 mW (7 mA) from its 6 x 17 um footprint, some 25 times
the power density of the logic around it, and it sets the grid over the lane column.

Bump map
--------

The block requires this bump map of the chip. The integration notes, Power and IR drop,
say how the eight copies are placed on it.

.. list-table:: Bump map
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Arrangement
     - A checkerboard of VDD and VSS bumps, 35 um apart in x and y
   * - Pad
     - 20 um square, connected to every M9 strap beneath it
   * - Pads on the block
     - 9 columns by 6 rows, 27 of each rail
   * - First pad
     - VDD, centred at (15.898, 17.260) um from the block's lower-left die corner
   * - Rail of each pad
     - VDD where column plus row is even, VSS where it is odd, counting both from 0 at
       the first pad

The plan gave each rail a bump every 50 um, VDD at (25, 25) um and VSS at (50, 50) um from
the die origin. That lattice is a checkerboard turned by 45 degrees, so every bump column
holds one rail only, and the lane column at the west edge had no VSS bump nearer than 45
um. Run route-2 read 3.88% on VDD and 5.28% on VSS, worst at the lane regfiles. Turned
back to the axes, the checkerboard keeps the plan's density and spacing: each rail has one
bump per 2,450 um2 (2,500 in the plan), and neighbouring bumps stand 35 um apart (35.4 um
in the plan), which leaves 15 um between pads. A checkerboard on a 50 um grid would halve
that density, which review R11 put at about 5% of drop. Every edge row and column now
holds both rails. The map is centred on the 311.8 x 209.5 um die,
so the first pad centres lie 15.9 um from the east and west die edges and 17.3 um from the
north and south edges. With an odd number of columns, a copy mirrored about the y axis
sees the same map.

Grid
----

The M8 and M9 straps are 1.4 um wide and alternate between VDD and VSS every 2.5 um, so
each rail has a strap every 5 um on each layer and covers 28% of it (16% in the plan's
mesh of 1.6 um straps every 10 um). Every strap lies a quarter pitch off each pad centre,
and the bump pitch is seven strap pitches, so every pad has four straps of its own rail
beneath it. M8 and M9 allow straps of 2 um at most, and long edges must stand 1 um apart,
which 1.4 um straps meet with 0.1 um to spare.

``make bumps`` writes the feed points that sign-off uses (``signoff/tern_dss_bumps.toml``)
from the floorplan: five points along each strap of the pad's rail beneath each pad, 540
for each rail. It stops when the straps beneath a pad are not centred on it, or when a pad
has fewer than two straps of its rail, so the committed points always follow the grid as
built.

Below the mesh, the core keeps the kit's straps. Each lane regfile gets its own grid,
because its current would otherwise reach M8 only through the M5 straps every 2.7 um and
one M7 pair every 10.8 um. In route-2 the regfiles read 3.6 to 3.9% on VDD, against about
1% for the logic in the west 20 to 40 um, and up to 1.2 mA of VSS current passed through a
single M5 to M6 via. With wide M5 straps alone, an estimate on place-8 still read up to
3.8% at the VDD regfiles, because their current ran along M6 to the M7 strap east of the
column. Wide M5 straps every 1.08 um now give five-cut vias on every M4 supply pin, and M7
straps every 2.7 um over the macro take the current straight up to M8. With the M7 straps
alone and the usual M5 straps, place-9 read 2.05% on VDD and 1.90% on VSS in the estimate
below, so the wide M5 straps are worth another 0.4%. The maps of route-2 gave at most 1.2%
at the 256x128 and 256x32 SRAMs, so their M5 straps every 2.7 um are kept.

.. list-table:: Supply straps and the routing tracks they take
   :header-rows: 1
   :widths: 12 30 30 28

   * - Layer
     - Straps
     - Where
     - Tracks taken
   * - M1, M2
     - 0.018 um rails
     - Every cell row
     - The cells' own rails
   * - M5
     - 0.12 um pair every 5.4 um
     - Core
     - 8 of 112 (7%)
   * - M6
     - 0.288 um pair every 5.4 um
     - Core
     - 12 of 84 (14%)
   * - M7
     - 0.544 um pair every 10.8 um
     - Core
     - 20 of 169 (12%)
   * - M5
     - 0.312 um pair every 1.08 um
     - Lane regfiles and their 1 um halo
     - 16 of 22.5 (71%)
   * - M7
     - 0.544 um pair every 2.7 um
     - Lane regfiles and their 1 um halo
     - 20 of 42 (47%)
   * - M5
     - 0.12 um pair every 2.7 um
     - Other SRAMs
     - 8 of 56 (14%)
   * - M8, M9
     - 1.4 um, VDD and VSS alternating every 2.5 um
     - Core
     - None, no signals

A strap takes every track whose wire would come within the layer's minimum spacing of it.
The lane regfiles and their halos cover 1,215 um2, 1.9% of the core, where M1 to M4 are
the macros' own. The regfile grids therefore take about 1% more of the core's M5 tracks
and 0.7% more of its M7 tracks, and none on M6, which the lane inputs use to cross the
column.

Drop
----

The estimates below solve the supply nets of a placed database with OpenROAD's
``analyze_power_grid``, fed at the same bump points and with the layer resistances that
sign-off uses. Each cell takes its power from the route-2 workload, by instance name or
else as the mean of its cell type, scaled to route-2's 32.1 mW of cell power because a
placed database has no clock tree yet. Each SRAM takes its route-2 Liberty power plus the
table above. On route-2's own placed database this method read 5.18% on VSS, against 5.28%
from sign-off on the routed layout. These are estimates, not sign-off figures: the
sign-off ir check does not run on a placed database, since its power step stops when
extraction finds no routed net. The place-9 database was placed with the plan's grid, and
its grid was then replaced. The placement holds for both, because the rails and the
straps below M8 are unchanged outside the regfile halos.

.. list-table:: Static drop, worst node of each rail
   :header-rows: 1
   :widths: 28 18 27 27

   * - Run
     - Bumps and grid
     - VDD
     - VSS
   * - route-2, routed, sign-off
     - Plan
     - 3.88% (27.2 mV), lane 2 upper regfile
     - 5.28% (36.9 mV), lane 0 lower regfile
   * - place-9, estimate
     - Plan
     - 3.82% (26.7 mV), lane 2 upper regfile
     - 5.24% (36.7 mV), lane 0 lower regfile
   * - place-9, estimate
     - This section
     - 1.61% (11.3 mV), lane 3 upper regfile
     - 1.57% (11.0 mV), lane 0 lower regfile

With the new grid the logic reads at most 0.95% and the 256x128 and 256x32 SRAMs at most
0.67%. The regfiles sit at the west edge (x 5.2 um), lane 0 at the south and lane 3 at the
north. The maps below show each rail, VDD on the left and VSS on the right, on one colour
scale from 0% (dark blue) to 5.5% (red). White squares are the rail's bump pads.

.. figure:: images/ir_place9_old_grid.png

   Static drop of place-9 with the plan's bumps and grid (estimate)

.. figure:: images/ir_place9_new_grid.png

   Static drop of place-9 with the bump checkerboard and the grid of this section
   (estimate)

Sizing parameter
================

``EXPRESS_QUEUES`` sets the number of express queues per port. It was planned at 16, and
any value from 8 to 32 is accepted once trial synthesis has shown the cost. The first
synthesis at 16 gave 123,102 cells against the planned 48,000, so it is set to 8, the
value nearest the plan, which gave 110,609. Each queue holds
four entries of 46 bits in flops on each port, so every queue costs 368 flops in the
block. The descriptor's queue field is 5 bits wide. An express frame that names a queue at or
above ``EXPRESS_QUEUES`` is dropped, and a preemptible frame ignores the field.

Refinements of the architecture
===============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Reason
   * - A fragment is at most 128 bytes with its header, so its payload is at most 120
       bytes and it takes at most 8 words.
     - The requirement limits an XGEM fragment to 128 bytes, and the header is part of
       the fragment.
   * - The context entry holds up to 8 unsent bytes, not 12.
     - A 120-byte payload ends either on a word boundary or 8 bytes into a word.
   * - The descriptor is not stored in the buffer.
     - Its fields are kept in the frame information entry, so frame byte 0 starts the
       first cell and no write slot is spent on it.
   * - The engine pads an express frame that ends early. The burst unit writes only the
       words it received and takes cells only for them.
     - The engine knows the declared length from the push, so padding needs no write
       slots, cells or buffer reads.
   * - Express cells are not claimed separately. Admission compares the frame's cell
       count with the free count.
     - Only one frame is received at a time, so nothing else can take those cells.
   * - The engine prepares fragments ahead and commits them to the scheduler, which
       charges the deficit at the commit.
     - The engine needs the next fragment ready at the choice, and the scheduler needs
       the byte count before it can decide the next ONU.
   * - The writer chooses its write a cycle ahead, and a primary read cancels it.
     - The engines' requests would otherwise run through the write choice and the 128-bit
       write bus in one cycle (run place-2, -335 ps).
   * - ``express_written`` counts only leading words with every earlier word written.
     - The writer writes out of order (second review, case 1).
   * - The engine prepares fragments in two builders with a pending list of committed
       positions, and the context entry keeps the link after the last cell read.
     - A resumed fragment otherwise waits for a context read and then a link read, which
       left gaps in the egress stream at ONU changes.
   * - An express frame's header word leaves once buffer word 0 is written, and only the
       egress words that can hold inverted bytes wait for the end report. The last word
       of an express frame is read beside the next fragment's first word.
     - A frame of one or two reads otherwise waited for its end report before its header,
       and across a lane metaframe pause its latency reached 17 cycles (bench seed sweep,
       seed 46). A cut-through frame also left the egress path empty, so the next
       fragment lost a cycle to any bank collision.
   * - The scheduler starts the read of a new head's link in the cycle that names the
       head, and the engine's builder of a head frame takes that read as its own.
     - One ONU's backlog otherwise left at 0.939 words a cycle for frames of 130 bytes,
       and at 0.958 for frames of 41 to 56 bytes beside long frames on the other port
       (bench test=onu_backlog).
   * - A primary read of an engine with two words or fewer ahead of its aligner wins its
       bank over the other engine's, ahead of the continuing rank.
     - With the continuing rank first, a run start after a short express frame lost to
       the other engine's continuing primary while that engine held four or five words,
       and one egress cycle was lost (bench test=workload at 9 of 48 seeds on
       ``2aa744b``, seed 1 among them).
   * - A choice waits until the chosen header can reach the pins within five cycles, and
       no read passes an unmade choice.
     - Back-to-back fragments otherwise push express latency past 16 cycles (second
       review, case 3).
   * - Skip words are deleted per lane, and a lane may repeat its skip word.
     - The lane clocks are independent, so a faster lane must carry words that the
       receiver can delete.
   * - Elastic buffer entries carry a gap bit, and a lane resumes after an overflow only
       at a sync word.
     - The deskew then realigns instead of taking a lane that has lost words.
   * - The queue table and context hazards are handled by held entries, waits and
       forwarding of the latest committed position.
     - This keeps the single-port SRAMs off the choice loop. See `Protocol model`_ for
       what this leaves open.
