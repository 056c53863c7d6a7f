# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r12/routed_e8.png)

Routed layout of run full-r12 (variant e8): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r12/placement_e8.png`; congestion map: `runs/full-r8/`; e8's IR maps and excerpts
(worst paths, clock tree, sign-off summary): `runs/full-r12/`; r24's: `runs/full-r9/`.

## Status

Not signed off. The recorded sign-off run is of run full-r12, variant e8 (`signoff run
-D variant=e8 --record`, both modes, all three corners; figures in `runs/signoff.csv`): the
placement of trial e8 (the flow's defaults of commit 93292c9, with the crossbar padded up to the
tree, `RSMP_XBAR_PAD = 1`), routed by the flow's own stages without antenna rounds, and no ECO.
It ended SIGNOFF OPEN: every failing item of e8 has a row in `signoff/pending`
(`runs/full-r12/signoff_e8.txt`), and so has each miss of the project's clock-tree check on e8
(`make check-clock-tree`), under a key of its own (`clock-tree/...`). The RTL of every flow
figure is commit 3c74e4e. The RTL of this commit is a40f9fd (withdrawn stop requests are
abandoned and the ingest gate keeps late beats; another domain's reset reaches a domain only
through a synchronizer on its clock), and no sign-off run has judged its layout yet: see Open. Records: `runs/full-r12.rst` (e8 routed), `runs/place-e8.rst`,
`runs/full-r9.rst` (r13 to r24), `runs/place-e6.rst`, `runs/full-r11.rst`, `runs/full-r10.rst`,
`runs/place-e1.rst`, `runs/clock-c1.rst`, `runs/place-b1.rst` to `place-b3.rst`,
`runs/full-r8.rst`, `runs/full-r7.rst`, `runs/runs.rst`. The bench, coverage and mutant figures
are from this commit's bench.

Against r24 (recorded at commit b3a65d5) and r21 (recorded before it), sign-off of each:

| Item | r21 | r24 | e8 |
|---|---|---|---|
| core_clk setup at ss | -1.484 ns, 38 endpoints | -0.279 ns, 6 endpoints | -0.168 ns, 4 endpoints (-0.673 ns in all) |
| output setup at ss | -1.200 ns on egr_tdata[24] | met, +0.002 ns | met, +3.092 ns (scan_out[6]) |
| hold at ff | -0.006 ns, 1 endpoint | met, +0.0038 ns | met, +0.0315 ns |
| antenna nets | 11 | 2 | 211 (no antenna round has run) |
| slew pins over at ss, tt, ff | 693, 226, 223 | 445, 30, 18 | 242, 0, 0 |
| capacitance | bank 7's dout1[4], 28.35 fF | the same pin, 28.5 fF | none |
| routing, lvs | clean | 1 short | clean |
| drc | clean | clean | clean |
| power; wire | 249.5 mW | 249.7 mW; 5.92 m | 216.8 mW; 4.16 m |

e8 is the first placement with all of the new placement steps:

- Output registers beside their pins (commit 9ca9252; before it, 72 of the 101 egress registers
  sat 4.3 mm from their pins, the cause of r21's output miss) and the trajectory unit's lane
  outputs held in the west zone (`RSMP_TRAJ_OUTPUTS = 1`): trial e2, -0.70 ns after placement.
- A setup repair at placement (`RSMP_PLACE_REPAIR = 1`, `flow/place_repair.tcl`, commit
  9f89415): trials e6 and e7 at -0.05 and -0.06 ns after placement, within the specification's
  5% (`runs/place-e6.rst`).
- e2 and e7 routed (runs full-r10, full-r11) left 216 and 279 router markers, all among the
  crossbar's nets in the centre channel at x = 2,900 to 3,300 um, where its select stage's
  multiplexers sat packed (54% of the rows' area). Padding those cells by a site did not help.
- The crossbar's gather and select registers held at the east zone's edge through global
  placement (`RSMP_XBAR_GATHER = 1`, `flow/xbar_gather.tcl`, commit 135e2d0), so that the select
  stage lies in the east zone as the plan draws it: trial e8 has core_clk at +0.50 ns after
  placement, the window 35% full with no crossbar cell in it, the lanes 91 to 94% in the east
  zone, and at global route 13 overflows and 5.39 m of wire (e7: 15 and 5.88 m)
  (`runs/place-e8.rst`). Routed (run full-r12), the router reached 0 violations at its 22nd
  pass, in about 40 minutes at 8 threads (`runs/full-r12.rst`).

e8 has had no ECO. Its open items are the ones an ECO with antenna rounds and sizing-only repairs
addresses (211 antenna nets, 242 slew pins at ss, setup -0.168 ns in the trajectory unit's
segment queue), and the clock insertion caps.

The ECO line on r18's placement ended with r24, a sizing-only ECO on r23 (`make eco
ECO_FROM=r23 ECO_REPAIRS=2 ECO_DETOUR_GUIDES=box ECO_ANTENNA_ROUNDS=1`, flow of commit 817a084;
`runs/full-r9.rst`). The repair ECOs before it (r19, r22) diverged because the incremental global
route sends the nets that they change round the SRAM rows when the centre channel is full (read
on r22: wire114995's net has its pins within 252 x 25 um and its wire over 740 x 631 um, 0.649 pF
against an estimate of 0.049 pF). More free tracks for that route did not help (34 nets against
35). The ECO stage now replaces the guides of such nets with boxes round their pins
(`ECO_DETOUR_GUIDES=box`) or stops (`ECO_DETOUR_LIMIT`), and repairs by sizing alone with
`ECO_REPAIRS=2`. In r24 its repairs, estimated at -0.788 ns, signed off at -0.279 ns. Its antenna
round's own incremental route still detoured nets (31 beyond 200 um, 10 beyond 400 um), and its
router left one short beside the boxed nets. An ECO without repairs on r24 (variant r25) was
stopped in its route at 8 router markers, to free memory for the sign-off runs.

Finding B1's register and driver placement (`flow/sram_registers.tcl`) is in the flow but off
(`RSMP_SRAM_DRIVERS = 0`). In placement trial b1 the 352 register-driven inputs lay between 0.06
and 0.08 ns at ss on placement parasitics (r13's placement: up to 0.62 ns); b1 overflowed at
global route (340) and was not routed (`runs/place-b1.rst`). Trial b3 fixes only the buffers
beside the pins (`RSMP_SRAM_DRIVERS = 2`): the same 0.06 to 0.08 ns, but core_clk at -1.03 ns
after placement, since bank 7's read_enable register followed its buffer east
(`runs/place-b3.rst`). A placement region for the ingest FIFO failed twice (`runs/place-b2.rst`).

Clock insertion: trial c1 (larger sink clusters below the taps, SRAM clock pins off the taps
during the tree) made core_clk's insertion worse at the tree step (7.273 against 6.328 ns at ss)
and was not carried on (`runs/clock-c1.rst`). It is the third attempt at the plan's caps; the
trunk alone takes about 3.1 ns at ss from the root gate to a far tap, against the plan's 2.2 ns.

RTL freeze: declared at commit 3c74e4e; RTL changed after it at a40f9fd, for two faults found by
reasoning and shown by failing bench checks (the stops run's withdrawn-request sweep and `make
reset-edges`). The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` (in CI) | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | -0.168 ns at ss, 4 endpoints (u_traj/beat_data_q[33] to u_traj/queue_single[3]); r24 -0.279 ns; r21 -1.484 ns | full-r12 (e8), sign-off | open (estimate) |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing met; the reset ports' 2 ns bound met; cfg met; output setup met (worst +3.092 ns, scan_out[6]) | full-r12 (e8), sign-off | met |
| hold at every corner | ss +0.260 ns, tt +0.095 ns, ff +0.0315 ns in both modes; r24 +0.0038 ns at ff | full-r12 (e8), sign-off | met (estimate) |
| recovery and removal in func and shift | func recovery +0.097 ns at ss; func removal +0.396 ns at ss, +0.109 ns at ff; shift removal +0.341 ns at ss, +0.146 ns at ff | full-r12 (e8), sign-off | met |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.825 / 0.668 ns at ss, 3.216 / 0.319 ns at tt, 2.135 / 0.203 ns at ff; r24 6.067 / 0.531 ns at ss; three attempts (runs full-r7, full-r9, clock-c1) missed the insertion cap at ss, limited by the trunk (about 3.1 ns at ss to a far tap) | full-r12 (e8), `make check-clock-tree` on sign-off's extraction | open at ss (insertion; skew, 0.068 ns over); estimate |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.351 / 0.457 ns at ss, 3.005 / 0.291 ns at tt, 1.994 / 0.189 ns at ff; cfg 1.532 / 0.044 ns at ss | full-r12 (e8), same | ing insertion open at ss and tt (by 5 ps), skew met; cfg met |
| port skew (sign-off's clocks check) | 0.398 ns, worst of the three clocks (r24: 0.440 ns) | full-r12 (e8), sign-off | met |
| gated and free branches balanced (finding B2) | core means 5.474 / 5.642 ns at ss (0.168 ns apart), ing 4.952 / 5.014 ns (0.062 ns); skew across both branches: core 0.668 ns, ing 0.457 ns at ss | full-r12 (e8), `make check-clock-tree` | open at ss: core skew over its 0.6 ns cap (r24: 0.531 ns); core figures estimates |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 on the placed netlist and on e8's final netlist, and fails on each of its five broken netlists | `make scan-flush` (CI: placed); full-r12 (e8) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 22.62% of the free area | full-r12 (e8), `make check-utilization` | met |
| global route without overflow | 13 overflows on e8's first route, all at the south SRAM row's pin edge, left to the detailed router, which ended at 0 violations (r18: 14) | full-r12 (e8); full-r9 (r18) | open |
| placed core_clk within 5% of the period at ss (-0.625 ns or better) | +0.50 ns (trial e8, the flow's defaults but for the crossbar padding); e7 -0.06 ns, e6 -0.05 ns; e2 -0.70 ns without the placement repair; ing_clk +1.71 ns, cfg_clk met (e8) | place-e8, place-e6, `scripts/place_timing.tcl` | met in trials e6, e7 and e8; no routed run has it yet; estimate |
| detailed route without violations; drc, lvs | router 0 violations at its 22nd pass; sign-off's routing, drc and lvs clean; 0 of 111,524 nets split | full-r12 (e8), sign-off | met |
| antenna rules | 211 nets over: the flow's route ran without antenna rounds, and no ECO has run on e8; r24: 2; r23: 0 | full-r12 (e8), sign-off | open |
| slew and capacitance limits | 242 pins over at ss, none at tt or ff (r24: 445, 30, 18); worst 0.647 ns at ss (u_history/u_bank1/_32_/B1); 7 SRAM inputs over 0.5 ns (worst bank 5's din0[15], 0.531 ns); no capacitance violation (r24: bank 7's dout1[4]) | full-r12 (e8), sign-off | slew open at ss; capacitance met; SRAM pins' figures estimates |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r12 (e8), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 0.82% (14.8 mV, VSS; VDD 14.6 mV) at 216.8 mW, fed at both ends of each met5 strap | full-r12 (e8), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 150 SRAM input pins over 0.040 ns at ss, 7 of them over 0.5 ns (worst 0.531 ns); listed under [[timing.macro_pin]] with the slew measured in r21 (`signoff/sram_pins.toml`, not renewed) | full-r12 (e8), sign-off | open: the drivers beside the pins are not in the flow; estimate |
| about 40,000 placed cells | 90,308 synthesized; 116,957 placed after routing (sign-off's count), at COEF_W 10 | full-r12 (e8) | off the plan's size; COEF_W is at its lowest accepted value |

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
the scan chain-flush test on the placed netlist. It passed in 46 minutes (2,781 s, beside a route and an ECO) on commit 93292c9, which has the
placement setup repair and the crossbar gather hold on by default, in a clean clone with an empty
HOME. The `make ci` of commit 99c7329 (new RTL, coverage and `make reset-edges` in it) passed in
a clean clone with an empty HOME in 83 minutes (5,008 s), beside a detailed route.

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
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room; `ECO_REPAIRS=0` leaves the repairs out (marker spots, tap nets and antenna rounds only); `ECO_ANTENNA_ROUNDS` sets the antenna rounds (default 3, 0 for none); `ECO_REPAIRS=2` repairs by sizing and hold buffers only; the stage stops before the detailed route when more than `ECO_DETOUR_LIMIT` (10) changed nets have guides 400 um beyond their pins, or with `ECO_DETOUR_GUIDES=box` gives such nets boxes round their pins as guides; `ECO_LAYER_ADJUSTMENT` sets the incremental route's layer adjustments; it writes `net_detours.txt` after it. `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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
- Run full-r12 (e8) to GDS and sign-off (recorded): router 0 violations, routing, drc and lvs
  clean, output setup and hold met at every corner, no capacitance violation, no slew pin over at
  tt or ff, IR 0.82%.
- Run full-r9 (r24, the sizing-only ECO on r23 with boxed guides) to GDS and sign-off (recorded at commit b3a65d5):
  output setup and hold met at every corner, core_clk setup from -1.484 to -0.279 ns, antenna
  nets from 11 to 2, slew pins at ss from 693 to 445, drc clean, no split net.
- Placed timing within 5% of each period at ss: trials e6, e7 and e8 (placement setup repair).
- The crossbar's select stage in the east zone, as the plan draws it (trial e8; the gather and
  select registers held at the zone's edge through global placement).

Open: the layout of the RTL of a40f9fd. Variant f1 (the flow's defaults of this commit, 8 and
7 threads) placed with core_clk +0.40 ns and ing_clk +0.78 ns at ss (`scripts/place_timing.tcl`),
met setup after the tree, and had 22 overflows, 5.44 m of wire and -0.156 ns (17 endpoints) at
global route. Its detailed route ended its 30 passes at 7 violations; the flow's antenna rounds
then took the router's antenna count from 226 to 5 nets, and were still running when this
commit was made. f1 has no sign-off run, so the sign-off figures above are e8's, of the RTL of
3c74e4e. Placement picture: `runs/full-r13/placement_f1.png`.

Open (each failing sign-off item of e8, and each miss of the clock-tree check, has a row in
`signoff/pending`):
- core_clk setup -0.168 ns at ss, 4 endpoints, in the trajectory unit's segment queue (e8, the
  flow's own route with no ECO).
- 211 antenna nets (e8): the flow's route ran without antenna rounds (in run full-r10 the flow's
  first round took the router from 216 to 508 markers). The ECO's rounds took r22's 13 nets to 0.
- Slew: 242 pins over at ss (e8), none at tt or ff; 7 of the SRAM inputs over 0.5 ns.
- Next: a sizing-only ECO with antenna rounds on e8 (`make eco ECO_FROM=e8 ECO_REPAIRS=2
  ECO_DETOUR_GUIDES=box`). The ECO's antenna rounds reroute nets by the incremental global route
  without the boxed guides, and in r24 some of them detoured again (10 nets more than 400 um
  beyond their pins).
- Clock insertion over the plan's caps at ss (core 5.825 ns, ing 5.351 ns) and ing_clk at tt
  (3.005 ns), and core_clk skew 0.668 ns at ss (e8). Three attempts have missed the insertion caps
  at ss (design review, finding B3); the trunk from the root gate to a far tap takes about 3.1 ns
  at ss against the plan's 2.2 ns.
- Global route leaves overflows on its first route (e8: 13; r18: 14), all at the top edge of the
  lower SRAM row (y = 489.9 to 496.8 um); the detailed router cleared them in both.
- SRAM input transitions (finding B1): 150 SRAM input pins over the macro's 0.040 ns at ss, 7 of
  them over 0.5 ns (e8), listed under [[timing.macro_pin]] with r21's measured slew. The step
  that gives each input a buf_16 and puts its register beside the pin (`flow/sram_registers.tcl`)
  is off in the flow; a placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, as the
  plan's review expects of any cell. That trial (b1) overflowed at global route (340) and was
  not routed.
- Zones: in trial e8 the lanes lie 91 to 94% in the east zone and the trajectory unit 97% in the
  west zone (`scripts/zone_fraction.tcl`); the ingest FIFO only 8.5% in the west zone, and a
  placement region for it failed twice.
- The crossbar padding (`RSMP_XBAR_PAD`), which e8 used up to the tree, is off by default: on the
  base floorplan the detailed placement left a cell inside another's padding (DPL-0033). So `make`
  with the defaults builds e8's flow without the padding; that build has not been routed.
- Hand-off views: `make handoff FLOW_VARIANT=e8` wrote all of them from e8's database (GDS, an
  abstract LEF, pin order, netlist, SPEF at max and min RC, resolved SDC for func and shift,
  Liberty at ss_100C_1v60 and ff_n40C_1v95, each corner from an OpenROAD run of its own, without
  the ports' driving cells). No database is signed off, so they are not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
