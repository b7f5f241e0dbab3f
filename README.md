# Tern-DSS

Tern-DSS is a two-port 50G-PON downstream preemption scheduler. It takes four Interlaken
lanes from the packet processor, stores frames in a 32 KB shared packet buffer, serves
express (fronthaul) frames ahead of deficit round robin over 256 ONUs, fragments
preemptible frames into XGEM fragments of at most 128 bytes, and drives two 128-bit framer
streams. It is one flat hard macro, `tern_dss`, in ASAP7 at a 933.12 MHz core clock, with
22 SRAMs, built with OpenROAD-flow-scripts and the project's own hook scripts.

The specification, interface, integration notes and design review table are in `doc/`.

## Status

The design is **not signed off**. The RTL was frozen at commit `b2b0643`, and four changes
with a reason from a report or a failing test followed: `db4b58b` (the engine works its
choice out ahead of the bank grants, run `place-6`), `43f101a` (one-hot read banks and next
banks made ahead, run `place-7`), `b0ff6f9` (a new fragment's first read ranks as a starter
in the bank arbitration, from the bench seed sweep) and `cf50a99` (the scheduler's free
queue of last cells no longer overflows, from a new check in test=drain that read
FREE_CELLS 245). The bench passes all twelve runs, and coverage and mutants run in CI. Run `route-2` took the frozen RTL of `b2b0643` through placement (run
`place-5`), the balanced clock trees, routing, GDS, the project's reports and one full
sign-off run in both modes, which gave SIGNOFF FAIL (19 checks passed); every miss stands in `signoff/pending`.
The current RTL (`cf50a99`) is placed (`place-8`) but not routed, so the sign-off `rtl`
check of `route-2` reads an older RTL. Figures name their run; bench, coverage and mutant
figures come from the RTL and bench of `cf50a99`. See `runs/`.

![Routed layout, run route-2](doc/images/tern_dss_routed.png)

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Core clock setup at SS with OCV, placed | within about 5% of 1,071.67 ps (-54 ps) | +1.8 ps (place-8, RTL of `cf50a99`); -31.6 ps (place-7); -60.0 ps (place-6); -147.9 ps (place-5, frozen RTL) | met at placement |
| Lane and AHB clocks, placed | 2,598.4 / 2,500 ps | +625.3 / +515.0 ps (place-8) | met at placement |
| Express latency, bench | 16 cycles or fewer | 14 cycles | met at the bench seed; 17 at seed 46 |
| Egress words per cycle, bench | 1.0 | 1.0000 (workload, ready_toggle) | met at the bench seed; 11 of 48 seeds read 0.9991 to 0.9999 |
| Ingress bits per lane word clock, bench | 256 | 256.00 | met |
| Workload length, bench | under 40,000 core cycles, zero errors | 33,226 cycles, zero errors | met |
| Starting utilisation, 3:2 | 54% | 54.0%, core 307.4 x 204.9 um, die 311.7 x 209.3 um (place-8) | met |
| Synthesised cells | 96,000 (limit), about 48,000 planned | 121,443 with `EXPRESS_QUEUES` = 8, its minimum (place-8) | open, corrected plan about 125,000 |
| Routed setup, extracted | 0 ps | -240 ps at SS, 2,965 endpoints (route-2) | open |
| Routed hold, extracted | 0 ps | -112 ps at SS, -100 ps at FF, on the lane word inputs (route-2) | open |
| Skew within each domain | 80 ps | core_clk 172 ps at SS, 128 ps at FF; lanes 22 to 57 ps; hclk 16 to 21 ps (route-2) | open for core_clk |
| Insertion delay, core and lane clocks | 350 ps | core_clk 566 ps at SS, 397 ps at FF; lanes 120 to 228 ps (route-2) | open for core_clk |
| Gray pointer skew and delay | 150 ps, 900 ps | worst 49 ps and 135 ps at SS (route-2) | met |
| SLVT share | at most 28% of cells | 11.5% (route-2) | met |
| Utilisation, start and final | 54% | 53.9% and 57.9% (route-2) | met |
| Power and static IR drop | 3% per rail | 154.7 mW; static drop 3.88% on VDD and 5.28% on VSS, worst at the lane SRAMs of the west edge (route-2) | open |
| DRC, LVS | no class beyond a stock block's | pass (DRC read on 135 of 672 windows) (route-2) | met in route-2 |
| Coverage | 90% of lines and branches | 98.4% lines, 97.6% branches (`cf50a99`) | met, in CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 (`cf50a99`) | met, in CI |

`signoff/pending` lists every miss of `route-2` with its figure and cause. Other open
items and known weaknesses:

- Placed timing of the current RTL meets the period (+1.8 ps, place-8), but the DRR's next
  ONU into the engine's context request has under 10 ps to spare, and placed slack moved by
  30 ps between runs with small RTL changes, so it can turn negative again.
- After the tree, the engines' candidate slot clock gate enables limit setup in `route-2`,
  because a clock gate's clock arrives earlier than its registers'. The RTL of `db4b58b`
  drives those enables from registers, but it has not been through a tree yet.
- The core clock tree: the leaf padding balanced it to 51 ps on a wire estimate before
  routing, and extraction gave 172 ps; insertion stays at 566 ps, because the latest
  sinks lie about 330 um of clock path from the pin in the middle of the north edge.
- Lane input hold: the PHY launches each lane word at the lane clock pin, and the block
  captures it after 170 to 230 ps of tree, so the inputs need that much data delay; the
  flow's hold repair stalls on them (route-2). Clocking the capture flops near the pin
  fixed most of it in a trial, but broke the lane skew target.
- Each `scan_out` is driven straight by its `test_mode` AND gate, with no port buffer
  (sign-off electrical check, route-2).
- The bench seed sweep (`make bench-seeds`) misses 11 of 48 seeds (24 before `b0ff6f9`),
  each by one to ten gap cycles in about 33,000 (egress 0.9991 to 0.9999), and seed 46
  reads an express latency of 17 cycles. Walking back from each lost cycle, most of the
  rest come from an express frame of one or two reads that is chosen before its words may
  be read: it waits for its end report, and at seeds 16 and 46 also for ingress across a
  lane metaframe boundary. Neither the specification's latency table nor the bench's rule
  for counted cycles has a term for that case yet. Two gaps come from a single start
  collision right after a one-read fragment.
- A probe outside the bench sent 40 frames of 130 bytes of one ONU on port 1 at 0.939 words
  a cycle, against 1.0. No bench check covers that length yet, so this is an unconfirmed
  throughput miss.
- A latent hazard found by the builder model: a stage builder load and a context memory
  return of the previous load can fall in one cycle, and the returned contents would win.
  No model configuration or bench run reaches that cycle.
- Back-to-back frames shorter than 41 bytes on one port (9 bytes alternating between the
  ports) overflow the lane elastic buffers; the specification states this range, and
  test=drain checks 64, 41 and 9 bytes at the full lane rate.
- The packet buffer's guard against writing a word ahead of an older queued word of its
  bank is exercised (26 times in test=drain), but a copy without it still passes every
  run, so its protection is argued, not shown.
- Mutant survivors without a killing test: `fragment_engine.sv` line 1414 (the early
  choice's kept term when the aligner takes no word; a copy with the term stuck on both
  paths frees a cell too few in test=buffer_full, but the drawn one stays on one path),
  `port_scheduler.sv` line 526 (the dequeue by the speculative link; caught before
  `cf50a99` only through the free queue overflow, so it now costs time, not data),
  `toggle_handshake.sv` line 53 (two writes to one configuration register within a lane
  cycle); those in `burst_unit.sv` 457, `word_lock.sv` 39, `config_crossing.sv` 26 and
  an express entry `force_on` are argued unobservable at the ports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's unit
tests, `signoff run signoff/tern_dss.toml --only lock,design,bench`, the sign-off coverage
and mutant groups, the flow through placement, the floorplan and scan check with two copies
that must fail (one with a turned bank, one whose scan_out AND takes scan_en in place of
test_mode), and `signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make ci` | Everything that CI runs |
| `make bench` | The bench through the sign-off command |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make model` | The Murphi models (outside CI) |
| `make model-test` | The Python reference model's tests |
| `make finish` | The flow through clock tree, routing, fill and GDS |
| `make signoff` | A clean rebuild to GDS, then the sign-off command, the reports, the hand-off views and the routed picture (hours, outside CI) |
| `make reports` | Skew and insertion per domain, the Gray pointer report, SLVT share and utilisation, each at both corners, and their fault copies |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make scan-flush` | Traces every scan chain of the routed netlist and shifts a pattern through it |
| `make reset-sim` | The four-state reset simulation of the synthesised netlist in Icarus |
| `make bench-seeds` | test=workload over 48 seeds, failing on any missed figure (outside CI) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator 5 and the ASAP7
platform. `make model` needs the Debian package `rumur` and a C compiler, and
`make reset-sim` needs Icarus Verilog.
