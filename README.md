# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![placement](runs/full-r5/placement_r6.png)

Placement of run full-r5 (variant r6): the eight SRAMs in two rows, control and ingest to the west,
the lanes and crossbar to the east, egress registers along the east edge. The port 0 channels
between the SRAM rows and the long edges are kept free for the write buses.

## Status

Not signed off. Run full-r5 (variant r6) took the design through placement, the clock tree, global
route and detailed route. The router reached 0 violations in its first pass. After antenna repair
its second pass was down to 13 violations in one spot beside an SRAM corner and still running when
these figures were taken, so fill, GDS, the final netlist and the full `signoff run` were not
reached. Figures come from the runs named in the table (records in
`runs/`). The RTL of every flow figure is commit 3c74e4e, which is also the RTL of this commit;
the flow is that of commit 4e0bb84. The bench, coverage and mutant figures are from this commit's
bench.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | -0.68 ns after placement (ideal clocks); -0.167 ns after the tree and repair (flow estimate) | full-r5 (r6) | placement 0.055 ns past the 5% allowance; not signed off |
| ing_clk 10 ns, cfg_clk 40 ns | +0.64 ns, +15.25 ns after placement | full-r5 (r6) | met at placement |
| hold | +0.051 ns after the tree (flow estimate, 43 hold buffers) | full-r5 (r6) | not signed off |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 8.838 / 2.996 ns at ss, 3.145 / 0.982 ns at ff | full-r5 (r6), `make check-clock-tree` on the tree's database | open |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 7.215 / 0.666 ns at ss; cfg 1.884 / 0.189 ns | full-r5 (r6) | ing open, cfg met |
| gated and free branches balanced (finding B2) | means within 0.105 ns (core), 0.047 ns (ing) at ss | full-r5 (r6), flow estimate | met in the flow estimate |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 | placed netlist, `make scan-flush` (CI) | met on the placed netlist |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09% | full-r5, `make check-utilization` | met |
| global route without overflow | 29 overflows (single tiles at SRAM pin edges), from 743 in full-r3 | full-r5 (r6) | open; the detailed router cleared them |
| detailed route without violations | 0 after the first pass; 13 left in the pass after antenna repair, in one 16 x 30 um spot at bank 7's south-east corner | full-r5 (r6) | open |
| gate-level simulation, logic checks | gatesim (24 items), structure, equiv, rtl and crossings pass on the synthesized and the tree's netlist | full-r5 (r6), `signoff --only` on `4_cts.odb` | met before routing; final netlist not reached |
| static IR drop 3% per rail | not measured | | open |
| SRAM input transition 0.040 ns (finding B1) | 352 of 456 pins over, worst 0.610 ns after the tree | full-r5 (r6), `scripts/sram_pin_slew.tcl` | open |
| about 40,000 placed cells | 90,308 synthesized; 113,469 placed, at COEF_W 10 | full-r5 (r6) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It took 62 minutes on commit 4e0bb84 in a clean
clone, with two routing runs sharing the machine.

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
| `make signoff` | builds to GDS, then the full sign-off run (`signoff run signoff/rsmp.toml -D variant=$(FLOW_VARIANT)`), the utilization and clock-tree checks, the chain-flush test on the final netlist and the hand-off views |
| `make eco ECO_FROM=V FLOW_VARIANT=W` | timing ECO on variant V's routed database (`flow/eco_timing.tcl`): setup and hold repair on extracted parasitics, old cells locked, changed nets routed again; the final report and GDS of W follow |
| `make handoff` | hand-off views in `build/handoff/`: GDS, abstract LEF, pin order, final netlist, SPEF at max and min RC, resolved SDC for func and shift, and timing abstracts at ss_100C_1v60 and ff_n40C_1v95 |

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
- Port 0 channels between the SRAM rows and the long edges kept free by soft placement blockages;
  global-route overflow fell from 743 (full-r3) to 29 (full-r5, r6).
- Detailed routing of the whole design: 0 violations after the router's first pass (full-r5, r6).
- Sign-off's gatesim, structure, equiv, rtl and crossings pass on the synthesized and the tree's
  netlist, and its early checks on the tree's database (full-r5, r6).

Open:
- Detailed route after antenna repair: 13 violations in a 16 x 30 um spot at bank 7's south-east
  corner, where cells sit packed against the macro beside its port 1 pins and the crossbar's bank
  data leave the centre channel. A keep-out at the SRAM corners facing the east zone is the next
  change.
- Fill, GDS and the full `signoff run` in both modes; gate-level simulation on the final netlist;
  hand-off views (`make handoff` is written; its LEF and pin-order, SDC and Liberty scripts were run on
  the tree's database without parasitics, and its extraction step fails on a database without wires); the timing ECO stage
  (`make eco`, written, not yet run); RTL freeze, which waits for a routed run behind the RTL.
- Clock insertion and skew over the plan's caps (table); the tree is the tool's H-tree per branch,
  not the plan's met4 trunk. At ss each clkbuf_16 stage takes 0.35 to 0.5 ns, and the core tree
  has up to 34 stages from the root gate.
- Global route leaves 29 overflows, single tiles at the SRAM pin edges; the detailed router
  cleared them.
- Timing: core_clk misses by 0.167 ns after the tree in the flow's estimate (the trajectory unit's
  product carry chain); not yet timed on extracted parasitics.
- SRAM input transitions (finding B1): the port-1 registers are not placed beside their pin
  groups, and repair works to 0.5 ns.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Cell count off the plan's 40,000 (see the table).
