# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r8/routed_r10.png)

Routed layout of run full-r8 (variant r10): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r5/placement_r6.png`; congestion and IR maps: `runs/full-r8/`.

## Status

Not signed off. The last full sign-off run is of run full-r8 (variant r10), which took the design
to GDS: `signoff run -D variant=r10 --record` in both modes and all three corners ends SIGNOFF
OPEN, and each failing item has a row in `signoff/pending`. Against the run before (full-r7,
variant r8), setup at ss went from -1.152 to -0.066 ns and hold from -0.597 to -0.002 ns, and
removal in shift mode, output setup, port skew and the clock port buffers now pass. Slew,
antennas, clock-pin slew at 8 pins, 5 router violations (with the 3 drc markers and 2 lvs shorts
at the same spots) and the clock insertion over the plan's caps are open. The figures are in
`runs/signoff.csv`, which `signoff run --record` writes. The RTL of every flow figure is commit
3c74e4e, which is also the RTL of this commit; r10's flow is that of commit 355e715 with the
detailed-routing settings of commit 8c55102. Records: `runs/full-r8.rst`, `runs/full-r7.rst`,
`runs/runs.rst`, `runs/full-r9.rst`. The bench, coverage and mutant figures are from this commit's bench.

The ECO stage (`make eco`) on r10's routed database, variant r12, repaired to +0.004 ns of setup
on its own extraction, but its incremental routes did not converge (53 violations after its
pass, 105 after its first antenna round), and it was stopped in its second antenna round; it has
no final database. Run full-r9 (variant r13, flow of commit 2b95062) moves those repairs ahead of
detailed routing: from r10's placement, with clock-leaf buffers and SRAM clock delay cells after
the tree, repair at global route with 20% margins, an antenna margin of 30%, and a shorter trunk
and spine spacing. At global route it has core_clk at -0.155 ns after repair (r10: -0.153),
246 pins over the slew limit in the router's estimate (r10: 547), and a new miss: the reset
ports' 2 ns bound is -1.20 ns, since hold repair delayed ing_rst_n for removal at the
synchronizers (`runs/full-r9.rst`). Its detailed route was running when this commit was made, so
it has no routed or sign-off figure.

RTL freeze: declared at commit 3c74e4e. The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | +0.070 ns at ss (u_xbar's lane_theta into lane 2's CORDIC); -1.152 ns in r8 | full-r8 (r10), sign-off | met |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing -0.066 ns from u_ingest/clear_q to the FIFO's row enables (7 endpoints); the ing_tdata inputs meet; cfg met | full-r8 (r10), sign-off | ing open, cfg met |
| hold at every corner | ss +0.080 ns, tt +0.020 ns, ff -0.002 ns (1 endpoint, ing_tdata[37]) | full-r8 (r10), sign-off | open at ff |
| recovery and removal in func and shift | met in both modes at every corner | full-r8 (r10), sign-off | met |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.598 / 1.456 ns at ss, 3.091 / 0.779 ns at tt, 2.012 / 0.505 ns at ff (r10, routed, sign-off's extraction); the skew is the SRAM clock pins, which arrive first (4.143 ns at ss) | full-r8 (r10), `make check-clock-tree` | open at ss and tt |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.165 / 0.425 ns at ss, 2.873 / 0.228 ns at tt; cfg 1.686 / 0.176 ns at ss (r10, routed, extracted) | full-r8 (r10), same | ing open at ss, cfg met |
| port skew (sign-off's clocks check) | 0.365 ns | full-r8 (r10), sign-off | met |
| gated and free branches balanced (finding B2) | core means 5.234 / 5.085 ns at ss (0.149 ns apart), ing 4.933 / 4.939 ns (r10, routed, extracted); 0.55 ns apart in r8 | full-r8 (r10), `make check-clock-tree` | core within 0.15 ns, ing met |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 on the placed and the final netlist | `make scan-flush` (CI: placed); full-r8 (r10) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 24.13% of the free area | full-r8 (r10), `make check-utilization` | met |
| global route without overflow | 17 overflows | full-r8 (r10) | open |
| detailed route without violations; drc, lvs | 5 router violations (3 spacing, 2 shorts), 3 drc spacing markers and 2 lvs shorts at the same spots; r8 had none | full-r8 (r10), sign-off | open |
| antenna rules | 309 nets over, worst ratio 2,339.87 against 400 (no repair round after detailed routing) | full-r8 (r10), sign-off | open |
| slew and capacitance limits | 2,840 pins over at ss: 145 SRAM inputs (B1) and 2,696 over 0.5 ns, median 0.54 ns; 17 SRAM dout1 pins over capacitance; clock pins: 8 over 150 ps at tt, worst 199.8 ps | full-r8 (r10), sign-off | open |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r8 (r10), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 1.02% (18.39 mV on VSS) at 245.2 mW, fed at both ends of each met5 strap | full-r8 (r10), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 145 SRAM input pins over at ss in sign-off's slew check, worst 0.565 ns (bank 3's addr1[8]); 352 of 456 over in r8 | full-r8 (r10), sign-off | open |
| about 40,000 placed cells | 90,308 synthesized; 120,444 after routing, at COEF_W 10 | full-r8 (r10) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It passed in 54 minutes on commit b0d8bcd in a
clean clone with an empty HOME, beside a clock-tree and global-route run. Later commits change
only flow stages after placement (the tree, global route), which it does not run, and documents.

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
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room. `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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
  straps. Measured after routing with sign-off's extraction (full-r8, r10).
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
- Run full-r8 (r10) to GDS and sign-off: core_clk setup met at ss (+0.070 ns), removal in shift
  mode, output setup, port skew (0.365 ns) and the clock port buffers pass; the gated and free
  branches lie 0.149 ns (core) and 0.006 ns (ing) apart at ss after routing.

Open (each failing sign-off item of r10 has a row in `signoff/pending`):
- ing_clk setup -0.066 ns at ss (7 endpoints from u_ingest/clear_q to the FIFO's row enables) and
  hold -0.002 ns at ff (ing_tdata[37]), full-r8 (r10), sign-off.
- Slew: 2,696 pins over 0.5 ns at ss, most just over (median 0.54 ns), 714 of them antenna
  diode pins; the clock trunk's spines reach 0.85 ns (one clkbuf_16 drives about 2.3 mm of met3
  and four taps). Capacitance: 17 SRAM dout1 pins. Clock-pin slew: 8 pins over 150 ps at tt.
- 309 nets over the antenna ratio: global route's rounds left none on the guides, and the flow's
  round after detailed routing is skipped, since it stopped twice on GRT-0183.
- 5 router violations in r10 (lane 3's rotator, and a short to VSS at core_gclk_tap4's input),
  which sign-off's routing, drc and lvs checks all see.
- The ECO stage: on r10 (variant r12) it repaired with 180 buffers, 387 resizes and 4 hold
  buffers to +0.004 ns of setup on its own extraction, then routed the 1,502 unrouted nets to 53
  violations at the end of its pass. Its first antenna round, with the trunk's non-default rule
  taken off first (as 'signoff help closing' advises for GRT-0183), found 434 nets and inserted 832
  diodes; its pass after that ended at 105 violations, and r12 was stopped in its second antenna
  round (61 nets, 223 diodes) to free its cores for r13. After r12 started, the script gained steps
  that buffer clock leaves whose pins are over 0.2 ns at ss, put delay cells in front of the SRAM
  clock pins, and repair with 20% slew and capacitance margins. A trial of those steps
  without routing (the script with ECO_PLAN_ONLY=1 on r10, as `make eco-plan` now runs it) added 2 clock-leaf buffers and 47 SRAM clock delay
  cells, and left +0.056 ns of setup, +0.031 ns of hold and 162 pins over the slew limit, at the
  cost of 746 buffers and 1,772 resizes; no routed database has these steps yet.
- Clock insertion over the plan's caps at ss (core 5.598 ns, ing 5.165 ns) and core_clk skew
  1.456 ns at ss from the SRAM clock pins (r10, routed).
- Global route leaves 17 overflows (r10; 22 in r13's first route).
- The reset ports' removal at the synchronizers against the tree's later clocks: in r13 hold
  repair delayed ing_rst_n by 2.4 ns, which breaks the ports' 2 ns bound into the test-mode
  bypass gates (-1.20 ns at global route). Both hold in r10 (+0.10 ns on the bound at sign-off).
- SRAM input transitions (finding B1): 145 SRAM input pins over the macro's 0.040 ns in r10's
  sign-off, worst 0.565 ns; the port-1 registers are not placed beside their pin groups.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Hand-off views: `make handoff FLOW_VARIANT=r10` wrote all of them from r10's database (GDS, an
  abstract LEF with 369 pins, pin order, netlist, SPEF at max and min RC, resolved SDC for func and
  shift, Liberty at ss_100C_1v60 and ff_n40C_1v95, each from a session of its own, with 584
  timing arcs each), but that database is not signed off, so they are not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
