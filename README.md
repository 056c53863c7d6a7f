# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r13/routed_f7.png)

Routed layout of run full-r13 (variant f7): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r13/placement_f1.png`; congestion map: `runs/full-r8/`; excerpts (worst paths, clock
tree, sign-off summaries, IR maps): `runs/full-r13/`.

## Status

Not signed off. The last finished layout is run full-r13, variant f7: the RTL of commit a40f9fd,
laid out by f1 and six ECOs (`runs/full-r13.rst`). Its first full sign-off run (`signoff run
-D variant=f7`, both modes, all three corners) ended SIGNOFF FAIL: every group passed but slew at
ss in both modes, which has its rows in `signoff/pending`, and rows of `signoff/pending` written
for f4 that no longer matched. `signoff/pending` now has f7's figures, and a second run with
`--record` wrote f7's figures into `runs/signoff.csv`; that run's report and verdict were lost
with the build folder and are not given here. Each miss of the project's clock-tree check on f7
(`make check-clock-tree`) has a row of its own (`clock-tree/...`). Setup, hold, recovery and
removal are met at every corner in both modes. The layout figures below are f7's, from those
runs; f7 was made at commit 397ede2.

| Variant | How | Sign-off |
|---|---|---|
| f1 | the flow of a40f9fd with its defaults, to GDS with three antenna rounds after the detailed route | OPEN with 16 rows (setup -0.809 ns) |
| f2 | sizing-only ECO on f1, `eco/f1_fixes.tcl`, run at commit 9be326f | FAIL |
| f3 | ECO without repairs on f2, `eco/f2_fixes.tcl`, run at 43f854c | FAIL (test_mode open) |
| f4 | ECO without repairs on f3, `eco/f3_fixes.tcl`, run at d3a96ad | OPEN, recorded at 82c8c16 (setup -0.818 ns) |
| f5 | sizing-only ECO on f4, `eco/f4_fixes.tcl`, run at e154e95 | FAIL (setup -0.257 ns) |
| f6 | sizing-only ECO on f5, `eco/f5_fixes.tcl`, run at e064ca5 | FAIL (setup -0.254 ns) |
| f7 | sizing-only ECO on f6, `eco/f6_fixes.tcl`, run at 397ede2 | FAIL on stale rows of f4; recorded again with f7's rows, verdict not kept |

Each variant was made by hand with `make eco` at the commit named. `make signoff` now rebuilds f7
from a clean checkout (`flow/release.mk`, `make release`): f1 by `make finish` with the flow's
settings of a40f9fd (`RSMP_FOREIGN_INPUTS=0`: no foreign-input delay cells after the tree), then
the six ECOs in order with each one's settings (f2's fix script before the incremental route and
no held reset pins, as the ECO stage stood at 9be326f), then sign-off and the project's checks on
f7. Each step runs again only when its inputs' content changes. This chain has not yet been run
to its end. Its first run, started from an empty build folder at this commit's flow, gave f1's
synthesis (90,307 cells), tree (the free-running ing_clk tap 0.423 ns after the latest gated
one) and global route (22 overflows, 5,438,366 um) as f1's record has them; the detailed route,
the ECOs and the sign-off of the rebuilt f7 had not run when this README was written.

Against the layout of the RTL before (run full-r12, e8) and the last recorded one (f4), from
f7's sign-off and `make check-clock-tree` on its extraction:

| Item | e8 | f4 | f7 | Specification |
|---|---|---|---|---|
| core_clk setup at ss | -0.168 ns, 4 endpoints | -0.818 ns, 26 endpoints | +0.167 ns, met | met |
| reset ports' 2 ns bound at ss | met | -0.256 ns | +0.187 ns | met |
| ing_clk skew at ss | 0.457 ns | 0.772 ns | 0.384 ns (0.210 at tt, 0.138 at ff) | at most 0.5 ns |
| slew pins over 0.5 ns | 242 at ss, none at tt; worst 0.647 ns | 302 at ss, 13 at tt; worst 1.124 ns | 115 at ss, none at tt or ff; worst 0.644 ns | none |
| core_clk insertion at ss | 5.825 ns | 5.847 ns | 5.781 ns | at most 3.5 ns |
| global-route overflow | 13 | 22 (f1's route) | 22 (f1's route; the ECOs route incrementally) | none |
| placed cells at COEF_W 10 | 116,957 | 118,337 | 118,398 | about 40,000 |

f7 is as good as e8 or better on the first five rows and worse on the last two, which only a new full run
can change (`runs/full-r13.rst`, ECO on f6). The bench, coverage and mutant figures are from this
commit's bench.

RTL freeze: declared at commit 3c74e4e; RTL changed after it at a40f9fd, for two faults found by
reasoning and shown by failing bench checks (the stops run's withdrawn-request sweep and `make
reset-edges`). From here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench`; sign-off of f7 | met |
| coverage 90% of lines and branches | 100% of 613 lines, 100% of 213 branches | `make coverage` (in CI); sign-off of f7 | met |
| mutants: 85% of all, 70% in control (sign-off's bars) | 30 of 30, 15 of 20 | sign-off of f7 | met |
| core_clk 12.5 ns at ss_100C_1v60 | +0.167 ns at ss (u_traj/position[27] to u_traj/read_enable[3]); +0.984 ns at tt, +1.314 ns at ff | full-r13 (f7), sign-off | met (estimate) |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing met; the reset ports' 2 ns bound met (+0.187 ns, core_rst_n to u_rst_sync_core_ing's first stage); cfg met; output setup met (worst +0.687 ns, clkstop_ing_ack) | full-r13 (f7), sign-off | met |
| hold at every corner | ss +0.266 ns, tt +0.102 ns, ff +0.0313 ns in func; shift +0.307 ns at ss, +0.0313 ns at ff | full-r13 (f7), sign-off | met (estimate) |
| recovery and removal in func and shift | func recovery +0.322 ns at ss; func removal +0.266 ns at ss, +0.0455 ns at ff; shift removal +0.307 ns at ss, +0.135 ns at ff | full-r13 (f7), sign-off | met |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.781 / 0.367 ns at ss, 3.246 / 0.248 ns at tt, 2.157 / 0.176 ns at ff; three attempts (runs full-r7, full-r9, clock-c1) missed the insertion cap at ss, limited by the trunk (about 3.1 ns at ss to a far tap) | full-r13 (f7), `make check-clock-tree` on sign-off's extraction | insertion open at ss; skew met; estimate |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.237 / 0.384 ns at ss, 2.938 / 0.210 ns at tt, 1.950 / 0.138 ns at ff; cfg 1.397 / 0.102 ns at ss | full-r13 (f7), same | ing insertion open at ss; skew met; cfg met |
| port skew (sign-off's clocks check) | core 0.191 ns, ing 0.251 ns (limit 0.5 ns), cfg 0.021 ns at ss | full-r13 (f7), sign-off | met |
| gated and free branches balanced (finding B2) | branch means at ss: core 5.560 / 5.574 ns, ing 5.127 / 5.086 ns (gated / free) | full-r13 (f7), `make check-clock-tree` | met |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,381 registers; the flush test passes all 8 on the placed netlist and on f7's final netlist, and fails on each of its five broken netlists | `make scan-flush` (CI: placed); full-r13 (f7) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.10%; final 22.82% of the free area | full-r13 (f7), `make check-utilization` | met |
| global route without overflow | 22 overflows on f1's route, left to the detailed router (e8: 13); the ECOs route incrementally and keep it | full-r13 (f1) | open |
| placed core_clk within 5% of the period at ss (-0.625 ns or better) | +0.404 ns (f1); ing_clk +0.781 ns | full-r13 (f1), `scripts/place_timing.tcl` | met; estimate |
| detailed route without violations; drc, lvs | f1's router ended its 30 passes at 7 violations; the ECOs' routes ended at 0; sign-off's routing, drc, lvs and parasitics clean on f7 | full-r13 (f7), sign-off | met |
| antenna rules | 0 nets (f1: 6) | full-r13 (f7), sign-off | met |
| slew and capacitance limits | 115 pins over 0.5 ns at ss, none at tt or ff; worst 0.644 ns at ss (place58910/A); no capacitance violation | full-r13 (f7), sign-off | slew open at ss; capacitance met |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv (final netlist against the synthesized one, the borrow ECO included), rtl and crossings pass | full-r13 (f7), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 0.83% (14.87 mV, VSS) at 217.7 mW | full-r13 (f7), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 144 SRAM input pins over 0.040 ns at ss, listed under [[timing.macro_pin]] with the slew measured in r21 (`signoff/sram_pins.toml`, not renewed); 10 SRAM input pins over 0.5 ns (bank 5's addr0[6] at 0.523 ns, nine din0 pins up to 0.555 ns), counted in the slew row | full-r13 (f7), sign-off's report | open: the drivers beside the pins are not in the flow; estimate |
| about 40,000 placed cells | 90,307 synthesized; 118,398 placed after routing (sign-off's count), at COEF_W 10 | full-r13 (f7) | off the plan's size; COEF_W is at its lowest accepted value |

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
`.ci/run` at commit a1aee57 passed in a clean clone with an empty HOME in 55 minutes (3,275 s),
beside two flow runs of 8 and 6 threads; that of 82c8c16 in 54 minutes (3,253 s) on an otherwise
idle machine.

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
| `make release` | the recorded layout, f7, from a clean checkout: f1 by `make finish`, then the six ECOs of `eco/` in order, each step again only when its inputs' content changed (`flow/release.mk`) |
| `make signoff` | `make release`, then `make signoff-checks FLOW_VARIANT=f7`: the full sign-off run (`signoff run signoff/rsmp.toml -D variant=$(FLOW_VARIANT)`), the utilization and clock-tree checks, the chain-flush test on the final netlist and the hand-off views |
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room; `ECO_REPAIRS=0` leaves the repairs out (marker spots, tap nets and antenna rounds only); `ECO_ANTENNA_ROUNDS` sets the antenna rounds (default 3, 0 for none); `ECO_REPAIRS=2` repairs by sizing and hold buffers only; the stage stops before the detailed route when more than `ECO_DETOUR_LIMIT` (10) changed nets have guides 400 um beyond their pins, or with `ECO_DETOUR_GUIDES=box` gives such nets boxes round their pins as guides; `ECO_LAYER_ADJUSTMENT` sets the incremental route's layer adjustments; it writes `net_detours.txt` after it. `ECO_SCRIPT` names a fix script in `eco/` that the stage runs once its incremental route has started (the fixes of one routed variant's last misses, cell by cell); `ECO_SCRIPT_AT=extraction` runs it before that route starts and `ECO_HOLD_RESET_PINS=0` leaves the reset synchronizers' pins free for the repairs, as the stage stood when f2 was made; `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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
  the edge that writes it, finding O5). The restart run sends part of a segment before each of its
  first two restarts, so a beat counter of the trajectory port that a restart leaves uncleared
  fails it.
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
- Run full-r12 (e8, the RTL before) to GDS and sign-off (recorded, then replaced by later runs): router 0 violations, routing, drc and lvs
  clean, output setup and hold met at every corner, no capacitance violation, no slew pin over at
  tt or ff, IR 0.82%.
- Run full-r9 (r24, the sizing-only ECO on r23 with boxed guides) to GDS and sign-off (recorded at commit b3a65d5):
  output setup and hold met at every corner, core_clk setup from -1.484 to -0.279 ns, antenna
  nets from 11 to 2, slew pins at ss from 693 to 445, drc clean, no split net.
- Placed timing within 5% of each period at ss: trials e6, e7 and e8 (placement setup repair).
- The crossbar's select stage in the east zone, as the plan draws it (trial e8; the gather and
  select registers held at the zone's edge through global placement).

- The RTL of a40f9fd laid out (run full-r13): f1 by the flow's defaults, then six ECOs with
  their fix scripts in `eco/`; f7's sign-off has setup, hold, recovery and removal met at every
  corner in both modes. Delay cells at the foreign reset synchronizers' data pins
  (`rsmp_reset_branches::foreign_inputs`, also in the flow after the tree); ing_clk's gated taps
  delayed to meet the free-running branch, so both clocks' skew is within its cap at every
  corner; four bank nets split; borrow 26 of the segment length decrement rebuilt from borrow 14
  and an OR of twelve bits, proved by sign-off's equivalence check. Antenna, routing, drc, lvs,
  parasitics, capacitance and port skew clean.

Open (each failing sign-off item of f7, and each miss of the clock-tree check, has a row in
`signoff/pending`):
- Slew: 115 pins over 0.5 ns at ss (f7), none at tt or ff; worst 0.644 ns. 31 are on two clock
  leaf nets of core_clk's tap 2, 10 on SRAM inputs, 13 on u_xbar/bank_q[132], 12 on net58969, the rest
  on nets with 1 to 7 pins over.
- Clock insertion over the plan's caps at ss: core 5.781 ns, ing 5.237 ns (f7). Three attempts
  have missed them at ss (design review, finding B3): the trunk to a far tap takes about 3.1 ns.
- Global route leaves overflows on its first route (f1: 22; e8: 13); the detailed router cleared
  them. All lie in the row of global-route cells above the south banks' top edge, on the dout1
  nets' wires from pin to first buffer; the cells around are sparse (4.6% in f1), so a placement
  blockage there does not address them. The ECOs keep f1's route, so only a new full run can
  change the figure.
- Cell count off the plan's 40,000 (see the table), and 1,441 above e8's: mostly the antenna
  diodes of the rounds after f1's and f2's detailed routes, which e8 did not run.
- `make signoff` rebuilds f7 through `flow/release.mk` (see Status), but that chain has not been
  run to its end, so it is not yet shown to give f7's database again; the fix scripts name f1's to
  f6's cells and stop on a missing name.
- The balance of ing_clk's gated and free-running branches (finding B2) is an ECO fix in f7
  (`eco/f4_fixes.tcl`): the flow's tap matching still targets the latest gated tap, and the free
  tap has been the late one since a40f9fd. Trial c2 (`runs/clock-c2.rst`) matched both branches
  at the tree step with the target over every tap; that change is not in the flow yet.
- SRAM input transitions (finding B1): 144 SRAM input pins over the macro's 0.040 ns at ss, ten
  over 0.5 ns (f7), listed under [[timing.macro_pin]] with r21's measured slew. The step that
  gives each input a buf_16 and puts its register beside the pin (`flow/sram_registers.tcl`) is
  off in the flow; a placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, and
  overflowed at global route (340).
- Zones: in trial e8 the lanes lie 91 to 94% in the east zone and the trajectory unit 97% in the
  west zone (`scripts/zone_fraction.tcl`); the ingest FIFO only 8.5% in the west zone, and a
  placement region for it failed twice. Not measured on f1 to f7.
- The crossbar padding (`RSMP_XBAR_PAD`) is off by default (DPL-0033 on the base floorplan); f1
  was built without it.
- Hand-off views: `make handoff FLOW_VARIANT=f7` wrote all of them from f7's database (GDS, an
  abstract LEF, pin order, netlist, SPEF at max and min RC, resolved SDC for func and shift,
  Liberty at ss_100C_1v60 and ff_n40C_1v95, each corner from an OpenROAD run of its own, without
  the ports' driving cells). f7 is not signed off, so they are not the hand-off yet.
- A weakness found by reasoning: `rsmp_reset_branches::foreign_inputs` adds up to two
  clkdlybuf4s50 in front of a foreign reset synchronizer's data pin for shift hold, without
  checking the reset ports' 2 ns bound. In f2 to f5 that bound missed by up to 0.257 ns; f6's ECO
  mended it by hand (a clkdlybuf4s18 as the second cell).
