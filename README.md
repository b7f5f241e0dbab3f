# Tern-DSS

Tern-DSS is a two-port 50G-PON downstream preemption scheduler. It takes four Interlaken
lanes from the packet processor, stores frames in a 32 KB shared packet buffer, serves
express (fronthaul) frames ahead of deficit round robin over 256 ONUs, fragments
preemptible frames into XGEM fragments of at most 128 bytes, and drives two 128-bit framer
streams. It is one flat hard macro, `tern_dss`, in ASAP7 at a 933.12 MHz core clock, with
22 SRAMs, built with OpenROAD-flow-scripts and the project's own hook scripts.

The specification, interface, integration notes and design review table are in `doc/`.

## Status

The design is **not signed off**. The RTL was frozen at commit `b2b0643`, and six changes
with a reason from a report or a failing test followed: `db4b58b` and `43f101a` (the
engine's choice worked out ahead of the bank grants, runs `place-6` and `place-7`),
`b0ff6f9` (a new fragment's first read ranks as a starter), `cf50a99` (the scheduler's free
queue of last cells no longer overflows), `8e2169f` (an express header leaves once word 0
is written, and an express tail pairs with the next fragment, from the seed sweep's express
latency of 17 cycles) and `c54ed01` (register arrays packed, so that synthesis keeps their
names for the rtl check, and a late speculative link no longer holds a free cell). The die
outline is fixed at 311.796 x 209.52 um, as the locked limits hold it.

The current RTL (`c54ed01`) is placed (`place-12`, -41.2 ps at SS, by `make ci`) and taken
through the tree and global route with the bounded-tap clock tree (`route-11`): there
core_clk reads 51.7 ps of skew and 309.5 ps of insertion at SS (43.6 and 227.5 ps at FF),
within 80 and 350 ps for the first time on a layout of the current RTL, hold fails on two
endpoints by 2.8 ps after 889 buffers, and setup reads -72.6 ps, all on global-route
parasitics. It is not routed in detail yet.

Every routed layout holds the RTL of `8e2169f`. `route-7` has a full sign-off run (SIGNOFF
FAIL): DRC, IR drop (1.66%), clock pin slew (57.5 ps at TT), parasitics, grid, power,
crossings, gate-level simulation, equivalence and the bench pass; one short between VSS and
a signal net (a router patch over a VSS via) fails routing and LVS; setup (-131.9 ps at
SS), hold (-60.1 ps at FF), slew on six pins and the rtl check fail, and the core clock
reads 105.0 ps of skew and 394.8 ps of insertion at SS. The routed ECO then ran on route-7
for the first time (`eco-1`): it found and rerouted the short, and on its own extraction
took setup to -73.9 ps (75 endpoints) and hold to -11.3 ps (34 endpoints), with 21 slew
and 4 capacitance violations left. But its detailed route stopped twice with DRT-1231,
after which the router's later iterations sat idle with 6,423 markers standing, and
sign-off's DRC then failed the layout by thousands of markers (V1.M2.EN.2 37,538, M3.S.6
3,780) while LVS found the short gone and 28 database shapes missing from the GDS, so
route-7 stays the best routed layout (`runs/eco-1.rst`). The ECO now stops on any marker
the router leaves. `route-5` has a full sign-off run too, and the integration notes
and hand-off checks use its figures. Figures name their run. Bench, coverage and mutant
figures come from the RTL of `c54ed01` and the bench of `e65106c` (unchanged from
`8e2169f`). See `runs/`.

![Routed layout, run route-7](doc/images/tern_dss_route7.png)

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Core clock setup at SS with OCV, placed | within about 5% of 1,071.67 ps (-54 ps) | -41.2 ps (place-12, RTL `c54ed01`); -37.8 ps (place-11, RTL `8e2169f`); -22.8 ps (place-10), RTL `cf50a99` | met at placement |
| Lane and AHB clocks, placed | 2,598.4 / 2,500 ps | +653.3 / +289.7 ps (place-12); +615.9 / +396.4 ps (place-11) | met at placement |
| Express latency, bench | 16 cycles or fewer | 14 cycles at every one of 48 seeds (`8e2169f`) | met |
| Egress words per cycle, bench | 1.0 | 1.0000 in the twelve runs; 0.9999 at 7 of 48 seeds; 0.939 and 0.958 for one ONU's backlog (test=onu_backlog) | open, listed in `signoff/pending` |
| Ingress bits per lane word clock, bench | 256 | 256.00 | met |
| Workload length, bench | under 40,000 core cycles, zero errors | 33,382 cycles, zero errors | met |
| Starting utilisation, 3:2 | 54% | 54.1% in the fixed core of 307.476 x 205.2 um (place-12); 54.0% (place-11) | met |
| Die area | 65,400 um2 at most | 65,327 um2 | met |
| Synthesised cells | 96,000 (limit), about 48,000 planned | 122,609 with `EXPRESS_QUEUES` = 8, its minimum (place-12); 122,238 (place-11) | open, corrected plan about 125,000 |
| Routed setup, extracted | 0 ps | -73.9 ps at SS, 75 endpoints (eco-1, the routed ECO's own extraction, not signed off); -131.9 ps at SS, 910 endpoints (route-7, full sign-off run); -194.4 ps (route-5); -240 ps (route-2, frozen RTL) | open |
| Routed hold, extracted | 0 ps | -11.3 ps at FF, 34 endpoints (eco-1, the routed ECO's own extraction); -22.8 ps at SS, -60.1 ps at FF, 119 endpoints (route-7); -37.6 ps at FF (route-5) | open |
| Skew within each domain | 80 ps | core_clk 56.6 ps at SS, 49.5 ps at FF on global-route parasitics (route-10, not routed); 105.0 ps at SS, 104.6 ps at FF (route-7, routed); 103.5 ps (route-5); 172 ps (route-2); lanes 24.0 to 42.6 ps, hclk 36.9 ps at SS (route-7) | open for core_clk |
| Insertion delay, core and lane clocks | 350 ps | core_clk 317.9 ps at SS, 234.0 ps at FF on global-route parasitics (route-10, not routed); 394.8 ps at SS, 308.2 ps at FF (route-7, routed); 381.8 ps (route-5); 566 ps (route-2); lanes 155.7 to 167.5 ps at SS (route-7) | open for core_clk |
| Clock pin slew at TT | 60 ps | 57.5 ps, no pin over (route-7, sign-off); 57.6 ps (route-5) | met |
| Gray pointer skew and delay | 150 ps, 900 ps | every bus within both at SS and FF (route-7); worst 49.9 ps and 132.3 ps at SS (route-5) | met |
| SLVT share | at most 28% of cells | 10.5% (route-7) | met |
| Static IR drop | 3% per rail | 1.66% (route-7, sign-off); 1.65% VDD, 1.62% VSS (route-5); 3.88% and 5.28% on route-2 with the old bump map | met |
| DRC, LVS | no class beyond a stock block's | DRC passes and LVS tracing finds one short between VSS and a signal net, a router patch over a VSS via (route-7); the routed ECO removes the short but fails DRC and routing by thousands of markers (eco-1); route-5 failed DRC on the trunk's double width | open |
| Coverage | 90% of lines and branches | 98.69% lines, 97.91% branches (RTL `c54ed01`, bench `e65106c`) | met, in CI |
| Mutants | 85% of all, 70% in control logic | 28 of 30, 18 of 20 (RTL `c54ed01`, bench `e65106c`) | met, in CI |
| Hand-off timing models against flat timing | no port better than flat by over 5 ps | every port within 5 ps at SS, TT and FF (route-5, current RTL; route-2) | met on route-5 |

`signoff/pending` lists every miss with its figure and cause. Other open items and known
weaknesses:

- Core clock: nine attempts are recorded (route-2, cts-2, cts-3, route-4 to route-7,
  route-9, route-10). Routed, route-5 and route-7 read 103.5 and 105.0 ps of skew and 381.8
  and 394.8 ps of insertion at SS, because their trunk and tap nets ran on M4 and M5 and
  reached their far buffers with 148 to 179 ps of slew. Global route now puts the tree's
  own nets on M6 and M7 (`f2b47b9`), but the router keeps tap nets, which reach clock
  gates, on M4 and M5, where route-9's taps of up to 37 loads reached them with up to
  448 ps. Since `3ca20b3` the taps are small (171 BUFx24 at their loads' centroids, each
  net within 25 um, 24 fF and one side of every SRAM) under a branch level, and no
  balancing pad hangs on a tap net. route-10 (route-7's placement, global route only) reads
  56.6 ps of skew and 317.9 ps of insertion at SS, 49.5 and 234.0 ps at FF, with every tap
  net within 32.7 ps of slew at TT and hold at -9.0 ps on 7 endpoints after 1,321 buffers;
  setup reads -116.6 ps (route-9: -94.3), on `queue_fill` to express slot paths of 1.06 ns.
  It is not routed yet; route-11, the same tree on the current RTL's placement, reads 51.7
  ps and 309.5 ps at SS on global-route parasitics. The review findings E1 and E2 are
  fixed by the same change. A
  fresh review of it (F1 to F7 in the design review) found that nothing bounds the nets
  above the taps (the centre net reaches a quadrant buffer with 102.4 ps of slew at TT),
  that a whole-branch pad can drive up to eight leaves, and that the south banks' SRAM
  leaves are the latest sinks; these are open, and the tap net check's holes (F2, F3) are
  closed.
- Detailed routing needs about 45 GB. The router keeps every finished worker until its
  batch, a quarter of the die, ends, so its peaks follow the batch and not the thread count
  (15.9 GB at four threads against 16.7 GB at eight at the same point). route-5 peaked at
  45.0 GB in its first iterations and at 47.3 GB in its stubborn-tile iterations, on a
  48.3 GB machine, with a 16 GB swap file switched on by hand as a guard (2.2 GB used at
  most); route-7 ran with the same guard. The mesh above M7 is hidden from the router,
  which saves about 3 GB a batch. route-2's router needed 23.9 GB on a design of the same
  size; the cause of the doubling is not known.
- The core trunk nets' double width broke the deck's width rule W.3 (a width may not be an
  even multiple of the minimum) and the router's rectangle-only rule in route-5. The trunk
  rule keeps the minimum width since `ee5377f`, and route-7 is the first layout with it.
- The rtl check fails on route-5 and route-7 because synthesis reshaped variably indexed
  unpacked arrays (`pending_position`, `read_pointer` and others) into memories and named
  their flops afterwards, so one name meant different bits on the two sides. The RTL of
  `c54ed01` packs them; its synthesised netlist passes the rtl check (no register
  differing), but no layout of it exists yet.
- Placed timing of the current RTL misses by 20 to 40 ps on paths from each scheduler's
  `current_onu` and `current_head`, whose scan flop (SDFHx1) drives about 100 loads through
  a buffer tree; copies of the register for the far loads would take it off the path.
- The hand-off models assume the specification's BUFx4 driver on every input, and describe
  the functional mode only.
- Bench gaps: the builder load against a context return in the same cycle is not reached
  in the bench. The builder pipeline model now stops on such a cycle and reaches it only
  when the stage may load a next ONU it already holds (a fault run), at two and four ONUs;
  the one-term RTL change (`context_here` gated by `~stage_load`) was tried and changed no
  run of the bench or the sweeps, so it is not made. The
  packet buffer's guard against writing ahead of an older queued word of its bank is
  reached in test=write_guard, where a copy without the guard fails at seeds 1, 4 and 8
  (112 of 200 seeds). The tail-hold branch of the engine's second read is reached in
  test=long_express, by chance of the draw (one to six times a seed). Frames of one ONU
  shorter than 41 bytes drain at 0.31 to 0.83 words a cycle, below the specification's
  rated range.
- test=ready_toggle misses at seed 3 of 16 (0.9990 words a cycle, listed): after a
  cut-through express frame, the express frame's last word and the next fragment's first
  word lie in the same bank, so the pair is refused, and the first read then ranks as
  continuing and loses the turn to the other port's run on that bank. Sending the paired
  word as the primary request behind a padding word was tried and does not clear it.
- The bench draws every random number from one shared generator, so the order in which
  Verilator runs processes of one clock edge shapes the traffic, and any edit of the bench
  or RTL draws every seed anew. The listed seeds hold only for the sources of their commit.
- Mutant survivors in `burst_unit.sv`, `word_lock.sv`, `config_crossing.sv` and an express
  entry's `force_on` are argued unobservable at the ports.
- Back-to-back frames shorter than 41 bytes on one port overflow the lane elastic buffers;
  the specification states this range, and test=drain checks 64, 41 and 9 bytes.
- The routed ECO (`flow/eco_route.tcl`, `make eco`, run by `make route` between detailed
  route and fill) ran once to its end, on route-7 (`eco-1`, 2 h 19 min). Its detailed
  route walks the whole die in every iteration at 44.8 GB, and stopped twice with DRT-1231
  on scan enable pins of registers it had not touched; after each resume the router's
  later iterations took no time and 6,423 markers stood, and the layout failed sign-off's
  DRC by thousands of markers. The ECO now stops on any marker that the router leaves. A
  routed ECO adds about two hours to `make signoff`, and the cause of the stops is open.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's unit
tests, `signoff run signoff/tern_dss.toml --only lock,design,bench`, the sign-off coverage
and mutant groups, the seed sweep and the bench runs kept outside the sign-off bench against
the misses that `signoff/pending` lists (`make ci-seeds`: test=workload over 48 seeds,
test=ready_toggle over 16, and the listed runs test=onu_backlog and test=write_guard), the
flow through placement, the floorplan and scan check with two copies
that must fail (one with a turned bank, one whose scan_out AND takes scan_en in place of
test_mode), and `signoff run --early` on the placed database.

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
| `make ir-estimate` | Static drop estimate on the placed design, with drop maps |
| `make handoff-check` | Reads each hand-off SDC alone and times each model as a black box against the flat block |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator 5 and the ASAP7
platform. `make route` needs jemalloc (Debian package `libjemalloc2`) and about 47 GB of memory
for the router (see the open items), `make model` needs the Debian package `rumur` and a C compiler, and
`make reset-sim` needs Icarus Verilog.
