# Tern-DSS

Tern-DSS is a two-port 50G-PON downstream preemption scheduler. It takes four Interlaken
lanes from the packet processor, stores frames in a 32 KB shared packet buffer, serves
express (fronthaul) frames ahead of deficit round robin over 256 ONUs, fragments
preemptible frames into XGEM fragments of at most 128 bytes, and drives two 128-bit framer
streams. It is one flat hard macro, `tern_dss`, in ASAP7 at a 933.12 MHz core clock, with
22 SRAMs, built with OpenROAD-flow-scripts and the project's own hook scripts.

The specification, interface, integration notes and design review table are in `doc/`.

## Status

The design is **not signed off**. The RTL was frozen at commit `b2b0643`, and changes with
a reason from a report or a failing test followed: `db4b58b` and `43f101a` (the engine's
choice worked out ahead of the bank grants), `b0ff6f9` (a new fragment's first read ranks
as a starter), `cf50a99` (the scheduler's free queue of last cells no longer overflows),
`8e2169f` (an express header leaves once word 0 is written), `c54ed01` (register arrays
packed, and a late speculative link no longer holds a free cell), `32f20da` and `d90951a`
(the scheduler's head link reads), `96b097d` (a resumed frame of 2,041 to 2,048 bytes
keeps its last cell), `8e9c223` (the builders' contents registers clocked ungated) and
`48b249e` (a word with a broken framing header ends the open frame). The function repairs
of `2aa744b` follow, each with a bench run that fails on `48b249e`: an express frame
admitted against a full queue (test=express_admission), 32 express queues
(test=express_queues, `make queues-32`), an express frame that ends a cell or more short
(test=express_ends_short), control words with `payload[63]` low (test=stray_control), SOP
words that fail their CRC24 (test=start_crc), a broken repeated skip word (test=broken_skip,
design review E1), a flipped scrambler state word (test=scrambler_state), short express
frames before a lane pause (test=short_express), express overruns (test=express_overrun),
two descriptor drops in one cycle (test=descriptor_drops), the latency monitor beside an
express frame for the other port (test=latency_ports) and the DRR's head link reads
(test=drr_rates, design review H2). A second round of function repairs follows on main,
each with a bench run that fails before it: a speculative head link of a queue whose head is
also its tail is no longer held, so no released cell stays taken (test=onu_heads,
`a6c7d69`); an express frame's end is reported with its push or straight from its end
event, so back-to-back express frames of 41 to 64 bytes keep the lane rate
(test=express_back_to_back, `00079a6`); the banks are granted by need, a second read may
follow a padding word, and an arriving preemptible word yields to a needy engine's second
read (`c8a1832`, `3629c50`, the workload's egress); `EXPRESS_LATENCYn` counts from the
buffer write port's take of word 0, as the requirement does, and word 0 goes ahead of the
write queue (`fdd3ed1`, `8e68f31`, test=express_busy and `make take-check`); an express
frame's first read ranks as in need (`bdb6c15`, design review N2). A third round follows,
each with a bench run that fails on `bdb6c15`: the express admission counts both admitted
frames that a queue's fill does not show yet, so no push finds its queue full
(test=express_fill_race, `ea4090d`); an engine's expected read that does not come lifts its
bank's expectation, unless that engine asks for the bank just below, so the write queue is
shut out of no bank until the lanes overflow (test=write_starve, design review N1,
`e685c97`) and an engine that reads one cycle in two no longer halves the write rate
(test=ready_half, `945a2c9`, which fails on `e685c97` and its successors); the engine gathers
the scheduler's prefetched next ONU ahead while the stage holds the offer's last fragment
(test=parked_visits, `cd05361`). The die outline is fixed at 311.796 x 209.52 um, as the
locked limits hold it.

Main's RTL (merged at `bbfbac0`) is not laid out yet, so no finished layout carries the
repairs of `ea4090d`, `e685c97`, `cd05361` and `945a2c9`. route-22 (`build/r32`) started from
it in a worktree of that commit, with the flow of `bbfbac0`, in which the repairs after
global routing run one step a process and the tree stage cuts long wires and repairs hold
to the margin (`runs/flowtime-1.rst`: 35 minutes of repairs after global routing on one
thread, against about three hours in route-20). route-22's placement read -27.4 ps, and its
tree stage ended at -9.5 ps setup on placement parasitics with no hold endpoint failing
(11,452 hold buffers). It was in global routing when this README was last written; its
global route, repairs, detailed route, ECO and sign-off are open.
The last finished layout is route-20, on the RTL of `bdb6c15`.

Every layout figure below comes from route-20 (`build/r28`, `runs/route-20.rst`), the RTL
of `bdb6c15` with the flow of `05c3d59`, eight threads: placement (124,680 synthesised
cells), the clock tree, global routing with its repairs (no overflow, setup +50.2 ps after
its repair, hold +6.0 ps after 4,398 buffers), detailed routing to no violations in 54
minutes, the swaps-only ECO (no change), fill and GDS. Its full sign-off
(`build/signoff/r28_full`, recorded in `runs/signoff.csv`) gave SIGNOFF FAIL with 23
checks passed. Hold misses by up to 1.9 ps at FF on three scan inputs of engine 1's queue
slots (listed in `signoff/pending`). Electrical, gatesim, power and IR drop failed only
because their rows in `signoff/pending`, written for route-19, covered no failure any
more; those rows are removed. Setup is met in both modes at every corner (+18.7 ps at SS),
no pin exceeds the slew or capacitance limits, the sign-off workload run passes on the
final netlist, power reads 159.1 mW at TT, IR drop 1.83% on VDD and 1.60% on VSS, and
DRC, LVS, the routing, clock, crossing, equivalence and rtl checks pass. `make reports`
passes. eco-5 (`runs/eco-5.rst`) gave a copy of route-20 the full routed ECO (8 hold
buffers, every signal net routed again): timing closed at sign-off (hold +4.4 ps), but its
final DEF and GDS lack most routed segments and the deck fails, so the flow keeps the
swaps-only ECO.

On main's RTL the sign-off bench, coverage and mutant figures of `runs/` come from
`bdb6c15` unless named otherwise: the bench passes 20 of its 20 runs, and the workload run
(seed 1) reads express latency 15 cycles counted from the take, egress 1.0 words a cycle,
ingress 256.00 bits a lane cycle and 33,226 cycles, on `bdb6c15` (route-20's sign-off) and
on main's merged RTL (a bench build of `d0a5e9f`). Sign-off's coverage check reads 98.8% of lines and
97.9% of branches on `b47beed`, and its mutant check 93.3% of all and 75.0% of the control
draw there and in route-20's sign-off, with the same five survivors.
Over 48 workload seeds some read 17 cycles from the take or lose one egress cycle, and
test=ready_toggle, test=express_need, test=express_short, test=express_short_two,
test=drr_rates and test=parked_visits miss at listed seeds, all in `signoff/pending` with
their causes.
Figures name their run; see `runs/`.

![Routed layout, run route-20](doc/images/tern_dss_route20_routed.png)

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Core clock setup at SS with OCV, placed | within about 5% of 1,071.67 ps (-54 ps) | -36.75 ps (route-20, RTL `bdb6c15`), +2.7 ps after the repair that follows the tree; -23.8 ps (route-18's placement, RTL `2aa744b`) | met at placement |
| Lane and AHB clocks, placed | 2,598.4 / 2,500 ps | +608.8 / +371.3 ps (route-18's placement); +633.0 / +413.7 ps (place-17) | met at placement |
| Express latency, bench | 16 cycles or fewer, from the buffer write port's take of word 0 | 15 cycles in the sign-off workload run; 17 at some workload seeds and at test=ready_toggle seed 10, where word 0 waits two to five cycles for bank 0; no bound in backlogs of short frames on both ports, largest seen 58 cycles (test=express_short_two with `+length_max=24`, seed 79, `5fa662f`), 28 in the default traffic of test=express_short (seed 23) | missed, listed in `signoff/pending` |
| Egress words per cycle, bench | 1.0 | 1.0000 in the sign-off workload run; one lost cycle at a listed workload seed; test=drr_rates as low as 0.961 and 0.9982 in two cases on both ports; test=parked_visits 0.9965 in one backlog of 250 at seed 2 (`cd05361`) | open, listed in `signoff/pending` |
| Ingress bits per lane word clock, bench | 256 | 256.00 | met |
| Workload length, bench | under 40,000 core cycles, zero errors | 33,226 cycles, no error (`bdb6c15`) | met |
| Starting utilisation, 3:2 | 54% | 54% in the fixed core of 307.476 x 205.2 um (route-20, RTL `bdb6c15`) | met |
| Die area | 65,400 um2 at most | 65,327 um2 | met |
| Synthesised cells | 96,000 (limit), about 48,000 planned | 124,680 with `EXPRESS_QUEUES` = 8, its minimum (route-20, RTL `bdb6c15`); 124,358 (route-18, RTL `2aa744b`) | open, corrected plan about 125,000 |
| Routed setup, extracted | 0 ps | met in both modes at every corner, +18.7 ps at SS (route-20, RTL `bdb6c15`, full sign-off); route-19 (RTL `2aa744b`) met too | met |
| Routed hold, extracted | 0 ps | -1.9 ps at FF on 3 scan inputs, 4.6 ps in all (route-20); +4.4 ps after eco-5's 8 hold buffers, whose GDS fails the deck; -5.6 ps on 23 SRAM inputs (route-19) | open |
| Slew and capacitance | Liberty's limits | no pin over at SS, TT or FF, worst slew 304.8 ps at SS against 320 ps, worst load 18.8 fF against 23.04 fF (route-20) | met |
| Skew within each domain | 80 ps | core_clk 58.2 ps at SS, 49.7 ps at FF; lanes 24.7 to 38.8 ps, hclk 35.9 ps at SS (route-20, routed) | met |
| Insertion delay, core and lane clocks | 350 ps | core_clk 312.0 ps at SS, 229.0 ps at FF; lanes 157.4 to 173.0 ps at SS (route-20, routed) | met |
| Clock pin slew at TT | 60 ps | no register clock pin over (route-20, sign-off clocks group, 40 of 40 items) | met |
| Gray pointer skew and delay | 150 ps, 900 ps | every bus within both at SS and FF (route-20) | met |
| SLVT share | at most 28% of cells | 11.5% (route-20) | met |
| Static IR drop | 3% per rail | 1.83% on VDD, 1.60% on VSS (route-20, sign-off, 159.1 mW at TT on the workload run) | met |
| DRC, LVS | no class beyond a stock block's | pass (route-20, sign-off) | met |
| Coverage | 90% of lines and branches | 98.8% lines, 97.9% branches (`b47beed`, main's RTL); 98.91% and 98.01% on `bdb6c15` | met |
| Mutants | 85% of all, 70% in control logic | 28 of 30 (93.3%) and 15 of 20 (75.0%) in the draw on `b47beed` (main's RTL) and in route-20's sign-off draw (RTL `bdb6c15`); the survivors are listed below | met |
| Hand-off timing models against flat timing | no port better than flat by over 5 ps | every port within 5 ps at SS, TT and FF (route-5; route-2) | met on route-5 |

`signoff/pending` lists every miss with its figure and cause. Other open items and known
weaknesses:

- Core clock: eleven runs are recorded (route-2, cts-2, cts-3, route-4 to route-7, route-9
  to route-11). Since `3ca20b3` the taps are small (171 BUFx24 at their loads' centroids,
  each net within 25 um, 24 fF and one side of every SRAM) under a branch level, and no
  balancing pad hangs on a tap net. route-11 is the first routed layout with that tree,
  and it meets the skew and insertion limits in every domain at SS and FF. Its two taps
  with 24.3 fF of pins at TT failed the tap net check; with pins bounded by their largest
  Liberty view the check passes on route-12a's global route (188 taps). A fresh review of the tree (F1 to F7 in the
  design review) found that nothing bounds the nets above the taps (the centre net reaches
  a quadrant buffer with 102.4 ps of slew at TT), that a whole-branch pad can drive up to
  eight leaves, and that the south banks' SRAM leaves are the latest sinks; these are open.
- Detailed routing needed about 45 GB up to route-17. The router keeps every finished worker until its
  batch, a quarter of the die, ends, so its peaks follow the batch and not the thread count
  (15.9 GB at four threads against 16.7 GB at eight at the same point). route-5 peaked at
  45.0 GB in its first iterations and at 47.3 GB in its stubborn-tile iterations, on a
  48.3 GB machine, with a 16 GB swap file switched on by hand as a guard (2.2 GB used at
  most); route-7 ran with the same guard. The mesh above M7 is hidden from the router,
  which saves about 3 GB a batch. route-2's router needed 23.9 GB on a design of the same
  size, and route-19, the first routed layout whose trunk and branch nets have no
  double-spacing rule (`b1ea9e1`), peaked at 23.3 GB and took 56 minutes, against 46.3 GB
  and 1 h 53 min for route-17 with the rule; whether the rule causes the doubling was not
  tested on its own. A 32 GB swap file was switched on by hand as a guard for that run.
- The core trunk nets' double width broke the deck's width rule W.3 (a width may not be an
  even multiple of the minimum) and the router's rectangle-only rule in route-5. The trunk
  rule keeps the minimum width since `ee5377f`, and route-7 is the first layout with it.
- Placed timing misses by 36.75 ps (route-20, RTL `bdb6c15`) on paths from the scheduler's
  current ONU through the enqueue compare into the fragment engine's builder; the repair
  after the tree met it (+2.7 ps). route-18's placement (RTL `2aa744b`) missed by 23.8 ps.
- The hand-off models assume the specification's BUFx4 driver on every input, and describe
  the functional mode only.
- Bench gaps: the builder load against a context return in the same cycle is not reached
  in the bench. The builder pipeline model now stops on such a cycle and reaches it only
  when the stage may load a next ONU it already holds (a fault run), at two and four ONUs;
  the one-term RTL change (`context_here` gated by `~stage_load`) was tried and changed no
  run of the bench or the sweeps, so it is not made. The
  packet buffer's guard against writing ahead of an older queued word of its bank is
  reached in test=write_guard, where a copy without the guard fails at seeds 4, 5 and 6
  (9 of seeds 1 to 40). The tail-hold branch of the engine's second read is reached in
  test=long_express, by chance of the draw (one to six times a seed). A backlog of one
  ONU's frames shorter than 41 bytes drains at one frame every four cycles, as the
  specification derives under Context entries: 0.25 to 0.75 words a cycle for frames of one
  to three words (0.27 measured for frames of 1 to 8 bytes).
- Egress: test=drr_rates drains backlogs of short frames at small DRR quanta. Every
  one-port case and the two-ONU cases on both ports read 1.0000; four ONUs of 41 to 56-byte
  frames on both ports read as low as 0.961 (one link read under way at a time in the
  shared link RAM) and two ONUs at a quantum of 200 bytes on both ports 0.9982 (one cycle at
  the end of the drain). The workload can lose one cycle where both engines choose one-read
  frames whose next frames also start in bank 0, so four bank-0 grants are needed in three
  cycles (seed 28 on `bdb6c15`). test=parked_visits, in which each visit moves to an ONU
  whose long frame is parked, lost 1 to 5 cycles in 15 of 250 backlogs on `bdb6c15`; since
  the engine gathers the prefetched next ONU ahead (`cd05361`) one backlog at seed 2 still
  reads 0.9965, and one to three backlogs at six of eight seeds lose one to nine cycles.
  There each visit sends one short last fragment, the scheduler names its next ONU one to
  four cycles before that ONU's offer, and the parked state is read from the context memory
  behind write-backs (listed, with the trace). test=express_need loses cycles in single
  rounds at seeds 3 and 4 from the same cause. The protocol model does not hold the scheduler's read of the next ONU's
  head link. The need threshold of two words and the argument that a read behind three
  words still reaches the aligner come from traces and reasoning, not from a proof.
- Express latency counts from the buffer write port's take of word 0. Reads win their bank,
  and word 0 keeps the order of older words for its bank, because an older word may belong
  to a frame whose cell has been freed and taken again. Word 0 can therefore wait for bank 0
  behind queued words and behind both engines' reads of it. A frame that also meets the
  worst case of the choice reaches the pins in 17 cycles at some workload seeds and at
  test=ready_toggle seed 10. test=express_need reads 17 to 18 cycles. In backlogs of short
  frames on both ports the latency has no bound, because both engines start every short
  frame in bank 0 and can read it in every cycle while such frames last. test=express_short
  and test=express_short_two (backlogs of 9 to 40-byte frames on both ports for six or two
  ONUs a port, one in ten express) read up to 28 cycles (test=express_short, seed 23,
  `5fa662f`), and up to 58 with frames of 9 to 24 bytes (test=express_short_two with
  `+length_max=24`, seed 79). `make latency-sweep` measures both tests over seeds 1 to 32.
  A trial in which word 0 went ahead of older bank-0 words and took bank 0 from any primary
  read met 16 cycles at all 48 workload seeds, but lost egress at 33 of them (0.9996 to
  0.9999) and put a term into the engines' grant path, so it was not kept.
- With frames of 9 to 24 bytes (test=express_short_two with `+length_max=24`, seed 90) a lane
  elastic buffer overflows and frames are lost or arrive damaged (on `5fa662f` LANE_OVERFLOW1
  counts 1 and 7 frames are missing; on `bbfbac0` the run fails with 208 errors, the first a
  damaged frame in cycle 2561, while lanes 0, 2 and 3 count no overflow), although frames that alternate between the ports should keep the
  full lane rate from 9 bytes. The likely cause is the write queue starved of bank 0 by both
  engines' reads of it; not traced, and no test of the bench runs this case in CI.
- On a bench built with 32 express queues, test=errors fails (70 errors): its step that
  fills every queue sends 128 back-to-back express frames of 40 to 64 bytes to a held port,
  and ten lane elastic buffer overflows follow, and its descriptor case with a queue equal
  to `EXPRESS_QUEUES` cannot be encoded at 32. Only test=express_queues runs on that bench.
  Back-to-back express frames of 41 to 64 bytes now keep the lane rate on the default bench
  (test=express_back_to_back); test=errors on the 32-queue bench was not run again.
- The scrambler state word rule (three mismatches in a row lose sync) is taken from the
  Interlaken Protocol Definition as the function repairs state it; that document was not
  available to read here. The sign-off bench has no run with three mismatches in a row,
  only `make ci-seeds` (test=scrambler_state).
- The routed ECO also swaps cells on failing hold paths to their slower twins (`47cec38`).
  On route-20 it found none for the three failing scan inputs, whose drivers are registers
  with too little setup slack to slow.
- A word whose framing header was broken while word lock held was taken as data, so one
  flipped bit in an express frame's EOP word held the express port until the next frame
  arrived (test=lane_lost missed at seed 26 of 48 from the same cause). Such a word now
  ends the open frame as a lost lane does (specification, Burst control words), checked by
  the extra bench run test=bad_header; lane_lost and reset_lane pass at 48 of 48 seeds. A
  repeated skip word at metaframe position 3 with a broken header is taken as a skip by its
  content (design review E1, test=broken_skip). Header errors are counted nowhere (E3).
- Slew: route-20 meets every limit (worst 304.8 ps at SS against 320 ps). route-19 had 19
  pins over at FF on one net of 98 loads driven by a placement buffer. The bank read data
  multiplexer inputs, whose nets leave the channel of each SRAM pair, open only to the
  north, and route round the row, pass since the repeaters at the middle of routed detours
  (`3255637`) and the 80 um wire cut.
- The scheduler still passes the engine's builders the link of a head that is also its
  queue's tail, which names no cell of the queue; the engine's builder does not follow it
  past the head frame's first cell, and this was not tested further. test=onu_heads runs
  with `EXPRESS_RESERVE` at 0, so that all 256 one-cell frames are stored.
- `express_active` of the burst unit (state pushed) no longer rises for an express frame
  whose end is reported with its push; it drives nothing at the top.
- Hold: route-20 misses at FF by up to 1.9 ps on three scan inputs of engine 1's queue
  slots, fed straight from another register. The hold repair at global route mended all 97
  failing endpoints and spent its 3% bound (4,398 buffers) on the 4,591 endpoints inside
  the 15 ps margin, and detailed routing took the rest. The SRAM inputs, which route-19
  missed by up to 5.6 ps, keep 10 ps more margin in the repair (`1d07748`) and pass.
- route-20's sign-off was recorded (`runs/signoff.csv`), so the record check now compares
  with route-20's figures.
- A clean `make signoff` takes about 7 hours at eight threads (route-20: synthesis and
  placement 31 minutes, tree 24, global route with its repairs 211, of which the slew
  repair with its 80 um wire cut took about 70 and the hold repair about 110, detailed
  route 54, ECO about 5, fill, final report and GDS 15, sign-off 45 at twelve cores,
  reports 7, hand-off views more), which leaves a session little room.
- Global routing of the current RTL is congested by the south banks' read data: route-12a
  needed thirty overflow iterations where route-11 needed nine, and one read data net
  detoured to 1,550 ps of wire delay. With layer resistance in the cost (route-12) no net
  detours; global routing took 35 to 38 minutes for route-12 and route-13 and 7.5 minutes
  for route-14 and route-15.
- The bench draws every random number from one shared generator, so the order in which
  Verilator runs processes of one clock edge shapes the traffic, and any edit of the bench
  or RTL draws every seed anew. The listed seeds hold only for the sources of their commit.
- Mutant survivors of sign-off's draws on `bdb6c15` (route-20's sign-off, survivors 14, 19, 96,
  101 and 109): in `lane_rx.sv` (a control word taken as
  a scrambler state word), `config_crossing.sv`, `word_lock.sv` and an express entry's
  `force_on`, argued unobservable at the ports as before, and three that change only when a
  read or a link arrives: the scheduler's early dequeue (`dequeue_cell == current_head`
  stuck at 0), its request for the next head's link inverted, and the continuing rank
  among engines of equal need stuck at 0. The extra bench run test=drr_fours (four ONUs of
  41 to 56-byte frames, one port at a time) fails with either of the first two applied to
  port 1 in a copy of the RTL, at 0.8824 and 0.9756 egress words a cycle, and sign-off's
  mutant check on `7c7eb0c` counts both as caught. The third has no test. It moves only a
  continuing read of port 1 that meets a run start of port 0 at equal need, and port 1
  nearly always has three words or more ahead of its aligner then. It changes no verdict
  or figure of the bench's runs. In trial traffic of short frames on both ports with
  express frames sent in pairs, it raised EXPRESS_LATENCY0 from 15 to 18 cycles at one
  seed of 16 and from 16 to 19 at another, but main's RTL reads 17 and 18 cycles in the
  same traffic at three other seeds (the listed latency miss), so no run tells the two
  apart.
- Back-to-back frames shorter than 41 bytes on one port overflow the lane elastic buffers;
  the specification states this range, and test=drain checks 64, 41 and 9 bytes.
- The routed ECO (`flow/eco_route.tcl`, `make eco`, run by `make route` between detailed
  route and fill) swaps threshold voltages only (`ECO_SWAPS_ONLY = 1`). A detailed route of
  the changed nets alone does not work on this design: with every other net's guides
  cleared, the router still counted 2.15 million violations on the kept wires it read back
  (eco-3). With `ECO_REROUTE_ALL = 1` the ECO removes every signal wire and routes the whole
  design from its guides. On eco-5 (route-20 with 8 hold buffers) that route converged to 0
  violations in about an hour and closed timing at sign-off, but the final DEF and GDS held
  only a fraction of the routed segments (389,426 against route-20's 3,380,820) and failed
  the deck. The cause was not traced, so the flow keeps swaps only.
  The swaps are applied by `flow/eco_apply.tcl` in a process without the global router,
  which otherwise removes the swapped cells' wires. The repair after global routing cuts
  wires at 80 um and repairs setup with a 50 ps margin, besides slew, capacitance and hold,
  to leave less for the ECO.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's unit
tests, `signoff run signoff/tern_dss.toml --only lock,design,bench`, the sign-off coverage
and mutant groups, the seed sweep and the bench runs kept outside the sign-off bench
against the misses that `signoff/pending` lists (`make ci-seeds`: test=workload,
test=onu_backlog and test=lane_lost over 48 seeds each, test=ready_toggle over 16, the
listed runs of test=write_guard, test=broken_skip, test=scrambler_state,
test=express_admission, test=express_fill_race, test=express_queues, test=express_overrun, test=stray_control,
test=start_crc, test=short_express, test=descriptor_drops, test=express_ends_short,
test=latency_ports, test=drr_rates, test=onu_heads, test=express_back_to_back,
test=express_busy, test=express_need and test=write_starve, and test=express_queues on a bench built with 32
express queues by `make queues-32`), the link check, the express take check (`make
take-check`), the flow through placement, the floorplan and scan check with two copies that must fail (one with a
turned bank, one whose scan_out AND takes scan_en in place of test_mode), and
`signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make ci` | Everything that CI runs |
| `make bench` | The bench through the sign-off command |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make model` | The Murphi models (outside CI) |
| `make model-test` | The Python reference model's tests |
| `make route` | Clock tree, global and detailed route, the routed ECO (`make eco`) and fill |
| `make tap-nets` | Slew, span, pins and pads of every core clock tap net on the global-route SPEF; fails over the bounds |
| `make finish` | The flow through routing, final report and GDS |
| `make signoff` | A clean rebuild to GDS, then the sign-off command, the reports, the hand-off views and the routed picture (hours, outside CI) |
| `make reports` | Skew and insertion per domain, the Gray pointer report, SLVT share and utilisation, each at both corners, and their fault copies |
| `make handoff` | GDS, abstract LEF, late and early Liberty for each corner, netlist, SPEF and SDC |
| `make scan-flush` | Traces every scan chain of the routed netlist and shifts a pattern through it |
| `make reset-sim` | The four-state reset simulation of the synthesised netlist in Icarus |
| `make bench-seeds` | test=workload over 48 seeds, failing on any missed figure |
| `make ci-seeds` | The same sweep against the seeds listed as misses, then the listed bench runs (in CI) |
| `make latency-sweep` | Both express latency registers of test=express_short_two and test=express_short over seeds 1 to 32, with the largest of each port (`scripts/latency_sweep.sh` for other tests, seeds and plusargs) |
| `make queues-32` | test=express_queues on a copy of the bench and RTL built with `EXPRESS_QUEUES` = 32 (in CI) |
| `make link-check` | The bench runs with a shadow of the link RAM bound in, checking every link a fragment follows (in CI) |
| `make take-check` | test=express_busy and test=workload at seeds 1 to 4 with a count from the take of word 0 bound in, compared with `EXPRESS_LATENCYn` for every measured frame (in CI) |
| `make ir-estimate` | Static drop estimate on the placed design, with drop maps |
| `make handoff-check` | Reads each hand-off SDC alone and times each model as a black box against the flat block |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator 5 and the ASAP7
platform. `make route` needs jemalloc (Debian package `libjemalloc2`) and about 47 GB of memory
for the router (see the open items), `make model` needs the Debian package `rumur` and a C compiler, and
`make reset-sim` needs Icarus Verilog.
