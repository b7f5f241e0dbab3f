# Tern-DSS

Tern-DSS is a two-port 50G-PON downstream preemption scheduler. It takes four Interlaken
lanes from the packet processor, stores frames in a 32 KB shared packet buffer, serves
express (fronthaul) frames ahead of deficit round robin over 256 ONUs, fragments
preemptible frames into XGEM fragments of at most 128 bytes, and drives two 128-bit framer
streams. It is one flat hard macro, `tern_dss`, in ASAP7 at a 933.12 MHz core clock, with
22 SRAMs, built with OpenROAD-flow-scripts and the project's own hook scripts.

![Placed layout, run place-4](doc/images/tern_dss_placed.png)

The specification, interface, integration notes and design review table are in `doc/`.

## Status

The design is **not signed off**. The full RTL, its bench, the models, the constraints, the
flow through placement and the scripts for the clock tree, routing, reports and hand-off
views are in place. The first full pass, run `route-1`, took the placed database of commit
`7f3ab18` to GDS and through one full sign-off run in both modes, which gave SIGNOFF FAIL;
every miss stands in `signoff/pending`. Placed figures come from run `place-4` (RTL of
commit `b473114`, flow of `0f0d711`), bench figures from the bench of commit `b473114`, and
routed figures from run `route-1`, whose RTL predates the current one. See `runs/`.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Core clock setup at SS with OCV, placed | within about 5% of 1,071.67 ps (-54 ps) | -21.2 ps (place-4) | met at placement |
| Lane and AHB clocks, placed | 2,598.4 / 2,500 ps | +652.5 / +406.5 ps (place-4) | met at placement |
| Express latency, bench | 16 cycles or fewer | 14 cycles | met |
| Egress words per cycle, bench | 1.0 | 0.9998 (workload), 1.0000 (ready_toggle) | open |
| Ingress bits per lane word clock, bench | 256 | 256.00 | met |
| Workload length, bench | under 40,000 core cycles, zero errors | about 33,300 cycles, one error (the egress figure) | open |
| Starting utilisation, 3:2 | 54% | 54.0%, core 307.5 x 205.2 um (place-4) | met |
| Synthesised cells | 96,000 (limit), about 48,000 planned | 122,248 with `EXPRESS_QUEUES` = 8, its minimum | open, corrected plan about 125,000 |
| Routed setup and hold, extracted | 0 ps | setup -442 ps at SS, hold -113 ps (route-1, RTL of `7f3ab18`) | open |
| Skew within each domain | 80 ps | core_clk 258 ps at SS, 183 ps at FF; lanes 15 to 26 ps; hclk 24 ps (route-1) | open for core_clk |
| Insertion delay, core and lane clocks | 350 ps | core_clk 529 ps at SS; lanes 146 to 150 ps (route-1) | open for core_clk |
| Gray pointer skew and delay | 150 ps, 900 ps | worst 61 ps and 144 ps at SS (route-1) | met |
| SLVT share | at most 28% of cells | 9.6% (route-1) | met |
| Final utilisation | | 58.0% (route-1) | |
| Static IR drop | 3% per rail | not measured: the gate-level workload fails at cycle 1 on `scan_out` | open |
| DRC, LVS | no class beyond a stock block's | pass (DRC read on 131 of 651 windows) (route-1) | met in route-1 |
| Coverage | 90% of lines and branches | 98.8% lines, 98.1% branches (measured without test=workload) | not in CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 (measured without test=workload) | open |

`signoff/pending` lists the bench run that fails, with its figure and cause. Other open
items:

- Egress throughput: about four gap cycles remain in test=workload, mainly while the
  scheduler waits for a dequeue link read on one ONU with two very short frames back to
  back, and after bank collisions that leave one stream a bank behind the other.
- Clock trees: the tree builder balances gated and free branches coarsely, so core_clk
  skew and insertion miss their targets (cts-1, route-1), and hold repair against that
  tree added 22,843 buffers.
- Lane input hold against a launch at the `lane_clk` pin (second review, case 2): the lane
  word inputs miss hold by 168 ps after the tree in route-1.
- The stitched chains drive `scan_out` outside test mode, where the RTL ties it low, so
  every gate-level run of the final netlist fails at cycle 1, and power and IR drop are not
  measured.
- The first stage of the AHB reset synchroniser feeds `hreadyout`, `hresp` and 28 other
  registers besides its second stage (crossings, route-1).
- The Murphi models check the protocol as the architecture describes it, not the RTL's
  scheme of builders, pending list and forwarding; a model of that scheme is still to be
  written (specification, Protocol model).
- The packet buffer's guard that stops an arriving word from being written ahead of an
  older queued word of its bank is not exercised by any bench run (place-3).
- Back-to-back frames of 1 to 16 bytes overflow the lane elastic buffers: over 3,000
  cycles of such traffic, outside the bench runs, `LANE_OVERFLOWn` reached 9 to 17 per lane
  and frames were lost, while 16 to 32 bytes ran clean. The burst unit waits on enqueues
  there, which contradicts the specification's claim that it never limits ingress for the
  lengths it allows.
- Coverage and mutants are not in CI yet, because test=workload fails. With that run left
  out, the bench catches 26 of 30 mutants and 15 of 20 in control logic on commit
  `b473114`, which meets both bars with no margin.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's unit
tests, `signoff run signoff/tern_dss.toml --only lock,design,bench`, the flow through
placement, the floorplan and scan check (and a copy with a turned bank, which must fail),
and `signoff run --early` on the placed database.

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

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator 5 and the ASAP7
platform. `make model` needs the Debian package `rumur` and a C compiler, and
`make reset-sim` needs Icarus Verilog.
