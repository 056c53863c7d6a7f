# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![placement](runs/full-r3/placement.png)

Placement of run full-r3 (variant r2): the eight SRAMs in two rows, control and ingest to the west,
the lanes to the east, egress registers along the east edge.

## Status

Not signed off. RTL, bench, scan and clock trees have been through one pass to global routing (run
full-r3), which stopped there on congestion; detailed routing, GDS and a full `signoff run` have
not been reached. Sign-off's logic checks (structure, equivalence, RTL match, crossings) pass on the
netlist after the clock tree. Figures come from the runs named
in the table (records in `runs/`); the RTL of every flow figure is commit 3c74e4e, which is also
the RTL of this commit. The bench, coverage and mutant figures are from this commit's bench.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 13 of 20 | `signoff --only mutants` | open (pending row; each survivor leaves every port unchanged) |
| core_clk 12.5 ns at ss_100C_1v60 | -0.21 ns after placement (ideal clocks); -0.071 ns after the tree and repair (flow estimate) | full-r3 | within the 5% placement allowance; not signed off |
| ing_clk 10 ns, cfg_clk 40 ns | +1.34 ns, +15.50 ns after placement | full-r3 | met at placement |
| hold | +0.051 ns after the tree (flow estimate, 270 hold buffers) | full-r3 | not signed off |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 8.115 / 2.847 ns at ss, 2.906 / 0.956 ns at ff | full-r3, `make check-clock-tree` | open |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 6.780 / 1.028 ns at ss; cfg 1.764 / 0.127 ns | full-r3 | ing open, cfg met |
| gated and free branches balanced (finding B2) | means within 0.016 ns (core), 0.027 ns (ing) at ss | full-r3 | met in the flow estimate |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 | full-r3 placed netlist, `make scan-flush` | met on the placed netlist |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09% | full-r3, `make check-utilization` | met |
| global route without overflow | 743 overflows; the incremental route after antenna repair then stopped (GRT-0232) | full-r3 | open; a blockage beside the SRAM rows is the fix, not yet working |
| static IR drop 3% per rail | not measured | | open |
| SRAM input transition 0.040 ns (finding B1) | 352 of 456 pins over, worst 0.646 ns after the tree | full-r3, `scripts/sram_pin_slew.tcl` | open |
| about 40,000 placed cells | 90,308 synthesized; 109,488 placed without taps, at COEF_W 10 | full-r3 | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It took 42 minutes in runs place-ci and
place-ci2, before scan and the flush test were added.

| Target | What it does |
|---|---|
| `make model` | pytest on the reference model |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make bench` | sign-off's design and bench checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | ORFS stages, results in `build/flow/results/sky130hd/rsmp/$(FLOW_VARIANT)` |
| `make place-reports` | unit cell counts, slow-corner timing, trial route, picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan targets on the placed database |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-flush` | chain-flush test on a netlist written from `FLUSH_ODB` (default the placed database), then five broken netlists that must fail it |
| `make check-utilization`, `make check-clock-tree`, `make ir-sources` | the project's own utilization, clock insertion and skew (per branch, ss/tt/ff), and IR feed-point checks on `CHECK_ODB`; `make check-cases` runs each on a bad input |
| `make signoff` | the full sign-off run (`signoff run signoff/rsmp.toml`; `-D variant=NAME` picks the flow variant) |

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
  colliding requests; design review table.
- Reference model (33 unit tests) and bench (12 runs) written from the specification; coverage
  100% of lines and branches.
- RTL of every unit at full size, COEF_W 10.
- Constraints for func and shift, and the flow's own SDC (func with scan_en free).
- Scan: mux-D twins for every register but the synchronizer stages, eight chains by domain stitched
  by location with a scan_en buffer tree; the chain-flush test, seen to fail on five bad inputs.
- Clock structure: root gates and free-running twins beside their pins, gated and free branches
  balanced, port registers on trees of their own, the egr_tvalid force register on its own line.
- The project's own checks for utilization, clock insertion and skew per branch and corner, and IR
  feed points, each seen to fail on a bad input.

Open:
- Detailed route, GDS and the full `signoff run` in both modes; gate-level simulation; hand-off
  views; RTL freeze (declared only once a routed run stands behind the RTL).
- Clock insertion and skew over the plan's caps (table); the tree is the tool's H-tree per branch,
  not the plan's met4 trunk.
- Global route leaves 743 overflows, mostly across the south SRAM row: the placer put lane cells in
  the 64 um strips between the SRAM rows and the core's long edges, and their nets to the centre
  channel cross the macros. Hard placement blockages over those strips, added after the macros,
  failed detailed placement's row check (5,003 cells: the taps put there next), so they were taken
  out again; the blockage has to keep the taps out too.
- Mutants: the control draw catches 13 of 20 (bar 14).
- SRAM input transitions (finding B1): the port-1 registers are not placed beside their pin
  groups, and repair works to 0.5 ns.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Cell count off the plan's 40,000 (see the table).
