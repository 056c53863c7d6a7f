# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r7/routed_r8.png)

Routed layout of run full-r7 (variant r8): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses in the centre channel. Placement picture: `runs/full-r5/placement_r6.png`; congestion and IR
maps: `runs/full-r7/`.

## Status

Not signed off. The last full sign-off run is of run full-r7 (variant r8), which took the design
to GDS: `signoff run -D variant=r8 --record` in both modes and all three corners ends SIGNOFF
OPEN. 25 checks pass, among them drc, lvs, routing, gatesim on the final netlist, equiv,
crossings, power and ir; antenna, slack, clocks and electrical fail, and each failing item has a
row in `signoff/pending`. Its figures are in `runs/signoff.csv`, which `signoff run --record`
writes. The RTL of every flow figure is commit 3c74e4e, which is also the RTL of this commit; r8's
flow settings are those of commit eaf6074.

Run full-r8 (variant r10, flow of commit 355e715, detailed routing settings of 8c55102) rebuilds the clock
trees as the plan's trunk, puts the ingest registers at their pins, and repairs on the global
router's parasitics. It reached global route: core_clk insertion at ss fell from 8.57 ns (r8,
routed) to 5.77 ns (after the tree, placement estimate), the gated and free branches lie 0.08 ns
apart (0.55 ns in r8), and repair left core_clk at -0.153 ns with hold and removal met (flow
estimate). Its detailed route was lost twice on a router error (GRT-0183) in the flow's antenna
round after the router's pass, which ended with 5 violations both times; a third attempt, with
that round skipped (SKIP_ANTENNA_REPAIR_POST_DRT), was running when this commit was made, so r10
has no routed or sign-off figure yet. Records: `runs/full-r8.rst`, `runs/full-r7.rst`,
`runs/runs.rst`. The bench, coverage and mutant figures are from this commit's bench.

RTL freeze: declared at commit 3c74e4e. The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | -1.152 ns after routing (205 endpoints); -0.228 ns in the ECO's repair before its routing (flow estimate) | full-r7 (r8), sign-off | open |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing -0.707 ns at the ing_tdata inputs; cfg +14.26 ns | full-r7 (r8), sign-off | ing open, cfg met |
| hold at every corner | -0.597 ns at ss, -0.201 ns at ff, mostly scan data inputs | full-r7 (r8), sign-off | open |
| recovery and removal in func and shift | func met; shift removal -1.571 ns at ss from the reset ports | full-r7 (r8), sign-off | open in shift |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 8.572 / 2.620 ns at ss, 4.682 / 1.330 ns at tt, skew 0.865 ns at ff (r8, routed, extracted); 5.769 / 1.442 ns at ss (0.45 ns skew among registers; the SRAM clock pins come 1.1 ns early), 3.171 / 0.782 ns at tt, 2.077 / 0.514 ns at ff (r10 after the tree, placement estimate) | full-r7 (r8) and full-r8 (r10), `make check-clock-tree` | open |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 6.984 / 0.697 ns at ss, cfg 1.720 / 0.173 ns (r8, routed); ing 5.353 / 0.242 ns at ss, 2.949 / 0.145 ns at tt (r10 after the tree, estimate) | full-r7 (r8), full-r8 (r10), same | ing open at ss, cfg met |
| port skew (sign-off's clocks check) | core_clk 2.014 ns at ss against 0.5 ns | full-r7 (r8), sign-off | open |
| gated and free branches balanced (finding B2) | core means 7.953 / 8.499 ns at ss, ing 6.444 / 6.909 ns (r8, routed); 0.076 ns (core) and 0.007 ns (ing) apart (r10 after the tree, estimate) | full-r7 (r8), full-r8 (r10), `make check-clock-tree` | open until measured after routing |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 | placed netlist, `make scan-flush` (CI) | met on the placed netlist |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 23.54% of the free area | full-r7 (r8), `make check-utilization` | met |
| global route without overflow | 29 overflows (r8); 17 (r10) | full-r7 (r8), full-r8 (r10) | open; the detailed router cleared r8's |
| detailed route without violations; drc, lvs | 0 violations in both passes; drc, lvs and routing pass | full-r7 (r8), sign-off | met |
| antenna rules | 18 nets over, worst ratio 1,556.58 against 400 | full-r7 (r8), sign-off | open |
| slew and capacitance limits | 4,924 pins over 0.5 ns at ss, worst 3.277 ns; 61 over capacitance | full-r7 (r8), sign-off | open |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r7 (r8), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 0.99% (17.84 mV) at 241.7 mW, fed at both ends of each met5 strap | full-r7 (r8), `signoff --only power,ir` | met |
| SRAM input transition 0.040 ns (finding B1) | 352 of 456 pins over, worst 1.263 ns at ss with extraction | full-r7 (r8), `scripts/sram_pin_slew.tcl` | open |
| about 40,000 placed cells | 90,308 synthesized; 120,616 after routing, at COEF_W 10 | full-r7 (r8) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It passed in 48 minutes on commit 355e715 in a
clean clone with an empty HOME, beside a detailed routing run. Later commits change only flow
stages after placement (the tree, routing) and a report script, which it does not run, and documents.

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
| `make ir-map IR_DIR=...` | IR drop maps (PNG) of both supply nets from a sign-off run's `ir/` folder |
| `make signoff` | builds to GDS, then the full sign-off run (`signoff run signoff/rsmp.toml -D variant=$(FLOW_VARIANT)`), the utilization and clock-tree checks, the chain-flush test on the final netlist and the hand-off views |
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room |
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
  100% of lines and branches; mutants at both bars (the bench's SRAM model stops on a word read at
  the edge that writes it, finding O5).
- RTL of every unit at full size, COEF_W 10. RTL freeze at commit 3c74e4e.
- Constraints for func and shift, and the flow's own SDC (func with scan_en free).
- Scan: mux-D twins for every register but the synchronizer stages, eight chains by domain stitched
  by location with a scan_en buffer tree; the chain-flush test, seen to fail on five bad inputs.
- Clock structure (flow of 355e715): a clkbuf_8 behind core_clk and ing_clk, root gates and
  free-running twins beside their pins; for each branch a trunk along the centre channel (driver,
  repeater, a spine each way from the strip's centre, a tap per eighth of the strip, double width
  and spacing), the tool's tree below each tap, and delay cells in front of early taps; the
  free-running branch follows its gated twin's route (`flow/clock_trunk.tcl`,
  `flow/trunk_match.tcl`). The trunk runs on met3, since met4 runs north-south and carries the
  straps. Measured after the tree only (full-r8, r10).
- Ingest data registers fixed beside their pins before the tree (`flow/input_registers.tcl`).
- Repair on the global router's parasitics (slew, capacitance, setup, hold), and the reset
  synchronizers' removal in the flow SDC: r10 at global route has core_clk at -0.153 ns and no
  hold or removal miss at ss (flow estimate).
- The project's own checks for utilization, clock insertion and skew per branch and corner, and IR
  feed points, each seen to fail on a bad input; IR maps from sign-off's voltages
  (`scripts/ir_map.py`, seen to fail on a file that is not a voltage file). Port skew is sign-off's
  clocks check, so the project has no check of its own for it.
- Port 0 channels between the SRAM rows and the long edges kept free by soft placement blockages;
  global-route overflow fell from 743 (full-r3) to 29 (full-r5).
- Antenna repair at global route (jumpers, then diodes), so that the router's first pass routes
  the diodes: both detailed-routing passes of full-r7 (r8) end at 0 violations, where full-r5's
  second pass stuck at 13.
- Whole design to GDS (full-r7, r8); the first full sign-off run in both modes and all corners;
  drc, lvs, routing, gatesim on the final netlist, equiv, crossings, power and IR pass.

Open (each failing sign-off item of r8 has a row in `signoff/pending`):
- Run full-r8 (r10): detailed routing, GDS and sign-off. Two detailed routes ended their pass
  with 5 violations and were then lost when the flow's antenna round after it stopped on
  GRT-0183; the third skips that round, so the 5 router violations and the antenna nets that
  global route's rounds leave are for the ECO stage.
- Timing after routing (full-r7, r8, sign-off): core_clk setup -1.152 ns at ss on the trajectory
  unit's product registers, ing_clk -0.707 ns at the ingest inputs, an egress output -0.265 ns,
  hold down to -0.597 ns (mostly scan data inputs), removal in shift mode -1.571 ns from the reset
  ports. The ECO stage (`make eco`, variant r9) fixed slew and capacitance and took core_clk to
  -0.228 ns in its repair, but its incremental route of the 5,619 changed nets ended its pass at
  202 violations, mostly in the west control zone, so r9 has no final database and no sign-off
  figure (`runs/full-r7.rst`).
- Slew (4,924 pins over at ss), capacitance (61 pins, the ing_clk root gate and SRAM dout1 pins)
  and 18 nets over the antenna ratio (r8). r10 repairs at global route: 651 slew and 135
  capacitance violations repaired there; in the router's estimate (`scripts/grt_timing.tcl`) 547
  pins stay over 0.5 ns at ss, 356 of them antenna diodes on the clock trunk, whose spines reach
  0.86 ns (0.63 ns with the spine repeated every 1.2 mm, r11).
- core_clk and ing_clk ports met their root clock gates with no buffer between in r8 (sign-off's
  port_buffers item); r10 has a clkbuf_8 there, not yet judged by sign-off.
- Clock insertion over the plan's caps at ss in r10 too (5.77 ns core, 5.35 ns ing after the
  tree): the trunk takes 3.15 ns and the tool's tree below each tap four or five levels. Port skew
  over sign-off's limit in r8; not yet measured for r10.
- Global route leaves 17 overflows in r10 (29 in r8); the detailed router cleared r8's.
- SRAM input transitions (finding B1): 352 of 456 over 0.040 ns after routing; the port-1
  registers are not placed beside their pin groups.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Hand-off views: `make handoff FLOW_VARIANT=r8` wrote all of them from r8's database (GDS, an
  abstract LEF with 369 pins, pin order, netlist, SPEF at max and min RC, resolved SDC for func and
  shift, Liberty at ss_100C_1v60 and ff_n40C_1v95 with 584 timing arcs each), but that database
  is not signed off, so they are not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
