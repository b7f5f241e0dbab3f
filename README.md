# Tern-DSS

Tern-DSS is a two-port 50G-PON downstream preemption scheduler. It takes four Interlaken
lanes from the packet processor, stores frames in a 32 KB shared packet buffer, serves
express (fronthaul) frames ahead of deficit round robin over 256 ONUs, fragments
preemptible frames into XGEM fragments of at most 128 bytes, and drives two 128-bit framer
streams. It is one flat hard macro, `tern_dss`, in ASAP7 at a 933.12 MHz core clock, with
22 SRAMs, built with OpenROAD-flow-scripts and the project's own hook scripts.

![Placed layout, run place-1](doc/images/tern_dss_placed.png)

The specification, interface, integration notes and design review table are in `doc/`.

## Status

The design is **not signed off**. The full RTL, its bench, the models, the constraints and
the flow through placement are in place. Clock trees, routing, GDS and the full sign-off run
have not been made yet. Figures below come from commit `bff1c42` (run `place-1`, see
`runs/`), except the bench figures, which come from the bench run of the same commit.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Core clock setup at SS with OCV, placed | 1,071.67 ps period, within 5% at placement | worst slack -485 ps (place-1) | open |
| Lane and AHB clocks, placed | 2,598.4 / 2,500 ps | see run record place-1 | open |
| Express latency, bench | 16 cycles or fewer | 14 cycles | met |
| Egress words per cycle, bench | 1.0 | 0.9973 (workload), 0.9907 (ready_toggle) | open |
| Ingress bits per lane word clock, bench | 256 | 256.00 | met |
| Workload length, bench | under 40,000 core cycles, zero errors | 33,226 cycles, one error (the egress figure) | open |
| Starting utilisation, 3:2 | 54% | 53.9%, core 300.2 x 200.3 um | met |
| Placed instances | about 48,000 (estimate) | 119,297 with `EXPRESS_QUEUES` = 8 | corrected plan about 120,000 |
| Skew 80 ps, insertion 350 ps, Gray pointer skew and delay | | no clock tree yet | not run |
| SLVT share | at most 28% of cells | not measured yet | not run |
| Static IR drop | 3% per rail | not run | not run |
| Hold at FF, DRC, LVS, antennas | | not run | not run |

Bench runs that fail stand in `signoff/pending` with their figures. Other open items:

- Lane input hold against a launch at the `lane_clk` pin (second review, case 2): the
  constraints reference the earliest lane arrival to the pin, but hold can only be judged
  after the clock tree, which has not been built.
- The Murphi models check the protocol as the architecture describes it, not the RTL's
  scheme of held entries, waits and forwarding; a model of that scheme is still to be
  written (specification, Protocol model).
- Coverage and mutants are not in CI yet, because the bench does not pass every run.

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

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator 5 and the ASAP7
platform. `make model` needs the Debian package `rumur` and a C compiler.
