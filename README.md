# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![placement](runs/place-base/placement.png)

Placement of run place-base: the eight SRAMs in two rows, control and ingest to the west, the lanes
to the east.

## Status

Not signed off. The design is placed on its floorplan; clock tree, routing, scan stitching and a
full `signoff run` are still to come. Figures below come from the runs named in the table
(records in `runs/`). Run place-ci2 is `make ci` in a clean clone of commit 23da77b, whose RTL
and flow are those of this commit; run place-ci is the same on commit eb1cd3b, one register
earlier in the RTL. The bench and mutant figures are from this commit.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 13 of 20 | `signoff --only mutants` | open (pending row) |
| core_clk 12.5 ns at ss_100C_1v60 | -0.43 ns worst setup slack after placement, TNS -0.91 ns (-0.06 ns in place-ci) | place-ci2 | within the 5% placement allowance; not signed off |
| ing_clk 10 ns, cfg_clk 40 ns | +1.84 ns, +15.18 ns after placement | place-ci2 | met at placement |
| setup / hold uncertainty 0.4 / 0.05 ns, derates 5% (10% SRAM) | in both SDCs | `signoff --early`, sdc check | met |
| port budgets: ingest 5.0, egress 5.0, trajectory 6.0, register 20 ns | in both SDCs | `signoff --early` | met; timed only after routing |
| core_clk insertion 3.5 ns, skew 0.6 ns; ing_clk, cfg_clk 3.0 / 0.5 ns | not measured | | open (no clock tree yet) |
| recovery and removal, both modes, ss and ff | +5.41 ns recovery at ss, ideal clocks | place-ci2 | open (no clock tree yet) |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.12% | place-ci and place-ci2, `make check-floorplan` | met |
| static IR drop 3% per rail | not measured | | open |
| SRAM input transition 0.040 ns (finding B1) | 352 of 456 pins over, worst 0.473 ns | place-ci, `scripts/sram_pin_slew.tcl` | open |
| about 40,000 placed cells | 90,643 synthesized (place-ci2); 104,646 placed without taps (place-ci) at COEF_W 10 | place-ci2, place-ci | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement,
`signoff run --early` on the placed database, and the floorplan check. It took 42 minutes in runs place-ci and place-ci2.

| Target | What it does |
|---|---|
| `make model` | pytest on the reference model |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make bench` | sign-off's design and bench checks |
| `make synth`, `make floorplan`, `make place` | ORFS stages, results in `build/flow/` |
| `make place-reports` | unit cell counts, slow-corner timing, trial route, picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan targets on the placed database |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make signoff` | the full sign-off run (not yet meaningful: no routed layout) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one unit per file |
| `tb/` | the top-level bench and the SRAM's simulation model |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | ORFS configuration, hook scripts and the two mode SDCs |
| `scripts/` | run-time kit views, reports and the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | run table and records |

## Closed and open

Closed:
- Specification with exact number formats and arithmetic; interface with ports, registers and
  colliding requests; design review table with the first review's findings and the second
  review's six cases.
- Reference model (33 unit tests) and bench (12 runs) written from the specification.
- RTL of every unit at full size, COEF_W 10.
- Constraints for func and shift; ORFS flow with the project's floorplan, macro, pin, grid and
  channel scripts through placement; the early sign-off passes.

Open:
- Clock trees (the plan's trunk and twin gates), reset trees, routing, GDS, hand-off views.
- Scan flop replacement and chain stitching (core 6, ing 1, cfg 1); the chain flush test.
- Full `signoff run` in both modes; gate-level simulation, coverage, equivalence, crossings.
- core_clk misses by 0.06 to 0.43 ns after placement (the Doppler pipeline's 3F adder, the pointer's
  read enable), without scan flops yet.
- Mutants: the control draw catches 13 of 20 (bar 14); coverage is not yet run.
- Crossings: listed in `signoff/rsmp.toml` and passing on the synthesized netlist of this RTL (run
  crossings-trial); not yet run on a routed layout.
- SRAM input transitions (finding B1): the port-1 registers are not yet placed beside their pin
  groups and repair works to 0.5 ns.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Cell count off the plan's 40,000 (see the table).
