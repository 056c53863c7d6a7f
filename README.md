# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r13/routed_f4.png)

Routed layout of run full-r13 (variant f4): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r13/placement_f1.png`; congestion map: `runs/full-r8/`; excerpts (worst paths, clock
tree, sign-off summaries): `runs/full-r13/`; IR maps of the RTL before: `runs/full-r12/`.

## Status

Not signed off. The recorded sign-off run is of run full-r13, variant f4 (`signoff run
-D variant=f4 --record`, both modes, all three corners; figures in `runs/signoff.csv`), the RTL
of commit a40f9fd. It ended SIGNOFF OPEN: every failing item has a row in `signoff/pending`
(`runs/full-r13/signoff_f4.txt`), and so has each miss of the project's clock-tree check on f4
(`make check-clock-tree`), under a key of its own (`clock-tree/...`).

f4 was built in four steps (`runs/full-r13.rst`):

| Variant | How | Sign-off |
|---|---|---|
| f1 | the flow's defaults of a40f9fd, `make` to GDS with three antenna rounds after the detailed route | recorded, then replaced: OPEN with 16 rows; setup -0.809 ns, shift hold -0.548 ns and removal -0.024 ns at the reset synchronizers, ing_clk port skew 0.523 ns, 451 slew pins at ss, 1 capacitance pin, 6 antenna nets |
| f2 | sizing-only ECO on f1 with the fixes of `eco/f1_fixes.tcl` (commit 9be326f) | FAIL: hold, removal, capacitance met; the ECO's hold repair broke func recovery (-0.864 ns); test_mode left open; port skew 0.513 ns |
| f3 | ECO without repairs on f2 with `eco/f2_fixes.tcl` (commit 43f854c) | FAIL on one fault: test_mode still open (its net lay within one global-route cell); all else met or under its row |
| f4 | ECO without repairs on f3 with `eco/f3_fixes.tcl` (commit d3a96ad) | SIGNOFF OPEN |

The scripts of these ECOs stay in `eco/`, each run at the commit named above; none is part of
`make` or CI. The bench, coverage and mutant figures are from this commit's bench. A CI dry run of
commit 82c8c16 (this one's parent; this commit changes only this README) passed in a clean
clone with an empty HOME in 54 minutes (3,253 s).

| Item | e8 (RTL 3c74e4e, full-r12) | f1 | f4 |
|---|---|---|---|
| core_clk setup at ss | -0.168 ns, 4 endpoints | -0.809 ns, 28 endpoints | -0.818 ns, 26 endpoints (-11.82 ns in all) |
| hold, recovery, removal | met | shift hold -0.548 ns (ss); shift removal -0.024 ns (ff) | met at every corner in both modes (hold +0.0295 ns at ff; shift removal +0.0225 ns at ss; func recovery +0.290 ns at ss) |
| ing_clk port skew at ss | met | 0.523 ns (limit 0.5 ns) | 0.492 ns (u_ingest/tdata_q[95]) |
| antenna nets | 211 (no antenna round) | 6 | 0 |
| slew pins over at ss, tt | 242, 0 | 451, 24 | 302, 13 |
| capacitance | none | bank 1's dout1[15], 28.9 fF | none |
| routing, drc, lvs | clean | clean | clean |
| power; IR; wire | 216.8 mW; 0.82%; 4.16 m | 217.5 mW; 0.83%; 4.22 m | 217.6 mW; 0.83%; 4.22 m |

RTL freeze: declared at commit 3c74e4e; RTL changed after it at a40f9fd, for two faults found by
reasoning and shown by failing bench checks (the stops run's withdrawn-request sweep and `make
reset-edges`). From here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench`; sign-off of f4 | met |
| coverage 90% of lines and branches | 100% of 613 lines, 100% of 213 branches | `make coverage` (in CI); sign-off of f4 | met |
| mutants: 85% of all, 70% in control (sign-off's bars) | 30 of 30, 15 of 20 | sign-off of f4 | met |
| core_clk 12.5 ns at ss_100C_1v60 | -0.818 ns at ss, 26 endpoints (u_traj/beat_data_q[33] to u_traj/queue_count[62]); f1 -0.809 ns; e8 -0.168 ns (RTL before) | full-r13 (f4), sign-off | open (estimate) |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing met; the reset ports' 2 ns bound met (+0.290 ns); cfg met; output setup met (worst +0.687 ns, clkstop_ing_ack) | full-r13 (f4), sign-off | met |
| hold at every corner | ss +0.309 ns, tt +0.117 ns, ff +0.0295 ns, in both modes | full-r13 (f4), sign-off | met (estimate) |
| recovery and removal in func and shift | func recovery +0.290 ns at ss; func removal +0.266 ns at ss, +0.064 ns at ff; shift removal +0.0225 ns at ss, +0.0435 ns at ff | full-r13 (f4), sign-off | met |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.847 / 0.620 ns at ss, 3.245 / 0.304 ns at tt, 2.154 / 0.195 ns at ff; three attempts (runs full-r7, full-r9, clock-c1) missed the insertion cap at ss, limited by the trunk (about 3.1 ns at ss to a far tap) | full-r13 (f4), `make check-clock-tree` on sign-off's extraction | open at ss (insertion; skew 0.020 ns over); estimate |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.214 / 0.772 ns at ss, 2.935 / 0.458 ns at tt, 1.949 / 0.307 ns at ff; cfg 1.397 / 0.102 ns at ss | full-r13 (f4), same | ing insertion and skew open at ss; met at tt and ff; cfg met |
| port skew (sign-off's clocks check) | core 0.304 ns, ing 0.492 ns (limit 0.5 ns), cfg 0.021 ns at ss | full-r13 (f4), sign-off | met (ing by 8 ps) |
| gated and free branches balanced (finding B2) | core means 5.544 / 5.578 ns at ss; ing 4.562 / 5.085 ns (0.523 ns apart: the free branch's one tap ended 0.423 ns after the latest gated tap at the tree step) | full-r13 (f4), `make check-clock-tree` | open at ss: both clocks' skew over their caps |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,381 registers; the flush test passes all 8 on the placed netlist and on f4's final netlist, and fails on each of its five broken netlists | `make scan-flush` (CI: placed); full-r13 (f4) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.10%; final 22.81% of the free area | full-r13 (f4), `make check-utilization` | met |
| global route without overflow | 22 overflows on f1's route, left to the detailed router (e8: 13) | full-r13 (f1) | open |
| placed core_clk within 5% of the period at ss (-0.625 ns or better) | +0.404 ns (f1); ing_clk +0.781 ns | full-r13 (f1), `scripts/place_timing.tcl` | met; estimate |
| detailed route without violations; drc, lvs | f1's router ended its 30 passes at 7 violations; the ECOs' routes ended at 0; sign-off's routing, drc, lvs and parasitics clean on f4 | full-r13 (f4), sign-off | met |
| antenna rules | 0 nets (f1: 6) | full-r13 (f4), sign-off | met |
| slew and capacitance limits | 302 pins over at ss, 13 at tt, none at ff; worst 1.124 ns at ss (u_xbar/_6481_/A2); no capacitance violation | full-r13 (f4), sign-off | slew open at ss and tt; capacitance met |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r13 (f4), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 0.83% (14.9 mV, VSS; VDD 14.6 mV) at 217.6 mW | full-r13 (f4), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 144 SRAM input pins over 0.040 ns at ss, 1 of them over 0.5 ns (bank 5's addr0[6], 0.524 ns); listed under [[timing.macro_pin]] with the slew measured in r21 (`signoff/sram_pins.toml`, not renewed) | full-r13 (f4), sign-off's report | open: the drivers beside the pins are not in the flow; estimate |
| about 40,000 placed cells | 90,307 synthesized; 118,337 placed after routing (sign-off's count), at COEF_W 10 | full-r13 (f4) | off the plan's size; COEF_W is at its lowest accepted value |

Estimates: the SRAM's only Liberty view is typical (TT, 1.8 V, 25 C), and it is read at every
corner, with a 10% derate in timing. Figures that include an SRAM's arcs or pins are therefore
estimates, here and wherever this README gives them: core_clk setup, hold, the core_clk tree
(16 SRAM clock pins among its sinks) and slew at SRAM pins. The ing_clk and cfg_clk figures,
output setup, and recovery and removal include no SRAM arc.

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, sign-off's coverage check (`make coverage`, which fails below 90%
of lines or of branches), the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist, and the reset-edge check (`make reset-edges`).
The `make ci` of commit 82c8c16 passed in a clean clone with an empty HOME in 54 minutes
(3,253 s), on an otherwise idle machine; that of 9be326f in 67 minutes (4,023 s), beside a
sign-off run and an ECO.

| Target | What it does |
|---|---|
| `make model` | pytest on the reference model |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make bench` | sign-off's design and bench checks |
| `make coverage` | sign-off's coverage check over every bench run (part of `make ci`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | ORFS stages, results in `build/flow/results/sky130hd/rsmp/$(FLOW_VARIANT)` |
| `make place-reports` | unit cell counts, slow-corner timing, trial route, picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan targets on the placed database |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-flush` | chain-flush test on a netlist written from `FLUSH_ODB` (default the placed database), then five broken netlists that must fail it |
| `make check-utilization`, `make check-clock-tree`, `make ir-sources` | the project's own utilization, clock insertion and skew (per branch, ss/tt/ff), and IR feed-point checks on `CHECK_ODB`; `make check-cases` runs each on a bad input, and the output-register step with the old row order (it must stop on FLW-0940) |
| `make net-detours` | routed nets of `CHECK_ODB` that reach far beyond their pins (`scripts/net_detours.tcl`; a report, it fails only on a database without routes) |
| `make ir-map IR_DIR=...` | IR drop maps (PNG) of both supply nets from a sign-off run's `ir/` folder |
| `make signoff` | builds to GDS, then the full sign-off run (`signoff run signoff/rsmp.toml -D variant=$(FLOW_VARIANT)`), the utilization and clock-tree checks, the chain-flush test on the final netlist and the hand-off views |
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room; `ECO_REPAIRS=0` leaves the repairs out (marker spots, tap nets and antenna rounds only); `ECO_ANTENNA_ROUNDS` sets the antenna rounds (default 3, 0 for none); `ECO_REPAIRS=2` repairs by sizing and hold buffers only; the stage stops before the detailed route when more than `ECO_DETOUR_LIMIT` (10) changed nets have guides 400 um beyond their pins, or with `ECO_DETOUR_GUIDES=box` gives such nets boxes round their pins as guides; `ECO_LAYER_ADJUSTMENT` sets the incremental route's layer adjustments; it writes `net_detours.txt` after it. `ECO_SCRIPT` names a fix script in `eco/` that the stage runs once its incremental route has started (the fixes of one routed variant's last misses, cell by cell); `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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
- Run full-r9 (r13, r15) to GDS and sign-off: hold met at every corner, no capacitance violation,
  drc rules clean but for the router's spots, slew down from 2,840 to 934 pins at ss, core_clk
  skew at ss down from 1.456 to 0.627 ns and within the cap at tt and ff (delay cells before the
  SRAM clock pins), and the reset ports' 2 ns bound met with the removal delay on the
  synchronizers' own branches (r15).
- Run full-r9 (r18) to GDS and sign-off (recorded): removal in shift mode met at every corner
  (a delay cell behind each reset bypass gate), clock-pin slew and port skew met (leaf buffers by
  group), drc clean, the gated and free branches within 0.081 ns at ss, and core_clk skew within
  the cap at every corner.
- Run full-r9 (r21, the ECO and reroute stages on r18) to GDS and sign-off (recorded): router,
  routing, drc, lvs and parasitics clean, ing_clk setup met, func recovery met (trimmed reset
  branch cells), antenna nets from 272 to 11.
- ECO stages on r21 (r22 repairs, r23 antenna rounds, not recorded): the clock trunk nets come out
  whole from an ECO's own route (0 of 117,753 nets split), and antenna rounds with the trunk
  routed again in each round take the antenna nets to 0 with routing, drc and lvs clean.
- The output-register placement fault (rows cut by the SRAMs taken in order of height alone):
  fixed, with a guard that stops the flow on a register more than 150 um from its pin, seen to
  fail on the old order.
- The cause of the repair ECOs' divergence (r19, r22): their new nets were routed round the SRAM
  rows by the incremental global route (`runs/full-r9.rst`); a routed-detour report
  (`make net-detours`, seen to fail on an unrouted database) and a guide check in the ECO stage.
- Run full-r12 (e8, the RTL before) to GDS and sign-off (recorded, then replaced by f4): router 0 violations, routing, drc and lvs
  clean, output setup and hold met at every corner, no capacitance violation, no slew pin over at
  tt or ff, IR 0.82%.
- Run full-r9 (r24, the sizing-only ECO on r23 with boxed guides) to GDS and sign-off (recorded at commit b3a65d5):
  output setup and hold met at every corner, core_clk setup from -1.484 to -0.279 ns, antenna
  nets from 11 to 2, slew pins at ss from 693 to 445, drc clean, no split net.
- Placed timing within 5% of each period at ss: trials e6, e7 and e8 (placement setup repair).
- The crossbar's select stage in the east zone, as the plan draws it (trial e8; the gather and
  select registers held at the zone's edge through global placement).

- The RTL of a40f9fd laid out (run full-r13): f1 by the flow's defaults, then three ECOs with
  their fix scripts in `eco/`; f4 recorded at SIGNOFF OPEN. Hold, recovery and removal met in
  both modes at every corner, with delay cells at the foreign reset synchronizers' data pins
  (`rsmp_reset_branches::foreign_inputs`, now also in the flow after the tree); antenna, routing,
  drc, lvs, parasitics, capacitance and port skew clean; the ECO stage holds the reset branches
  before its repairs.

Open (each failing sign-off item of f4, and each miss of the clock-tree check, has a row in
`signoff/pending`):
- core_clk setup -0.818 ns at ss, 26 endpoints (f4), in the trajectory unit's segment queue: a
  chain of about 35 nor2 and inverter stages from u_traj/beat_data_q[33] to queue_count and
  queue_single, whose capture clock arrives 0.49 ns before its launch clock. f2's sizing ECO,
  -0.121 ns on its own estimate, gained nothing once routed (f1 -0.809 ns). It needs the queue's
  logic restructured, or a clock or placement change for these registers; e8, of the RTL before,
  had -0.168 ns on the same chain.
- Slew: 302 pins over 0.5 ns at ss and 13 at tt (f4), 142 of them on two high-fanout nets of
  banks 5 and 6 and 31 on two clock leaf nets of core_clk's tap 2. The ECOs sized drivers only.
- Clock insertion over the plan's caps at ss (core 5.847 ns, ing 5.214 ns), core_clk skew 0.620 ns
  and ing_clk skew 0.772 ns at ss (f4). Three attempts have missed the insertion caps at ss
  (design review, finding B3). ing_clk's free-running branch, with 148 sinks since a40f9fd, has
  one tap that ended 0.423 ns after the latest gated tap at f1's tree step; its sinks' mean lies
  0.523 ns after the gated branch's at ss, and the ing port skew passes by 8 ps (0.492 ns).
- Global route leaves overflows on its first route (f1: 22; e8: 13); the detailed router cleared
  them.
- SRAM input transitions (finding B1): 144 SRAM input pins over the macro's 0.040 ns at ss, one
  over 0.5 ns (f4), listed under [[timing.macro_pin]] with r21's measured slew. The step that gives
  each input a buf_16 and puts its register beside the pin (`flow/sram_registers.tcl`) is off in
  the flow; a placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, and overflowed at
  global route (340).
- Zones: in trial e8 the lanes lie 91 to 94% in the east zone and the trajectory unit 97% in the
  west zone (`scripts/zone_fraction.tcl`); the ingest FIFO only 8.5% in the west zone, and a
  placement region for it failed twice. Not measured on f1.
- The crossbar padding (`RSMP_XBAR_PAD`) is off by default (DPL-0033 on the base floorplan); f1
  was built without it.
- `make` rebuilds the flow of this commit, not f4: that is f1's flow with the foreign-input delay
  cells after the tree, which no full run has had yet, and the three ECOs run by hand from `eco/`
  (commands in `runs/full-r13.rst`).
- Hand-off views: `make handoff FLOW_VARIANT=f4` wrote all of them from f4's database (GDS, an
  abstract LEF, pin order, netlist, SPEF at max and min RC, resolved SDC for func and shift,
  Liberty at ss_100C_1v60 and ff_n40C_1v95, each corner from an OpenROAD run of its own, without
  the ports' driving cells). f4 is not signed off, so they are not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
