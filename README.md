# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r9/routed_r21.png)

Routed layout of run full-r9 (variant r21): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r5/placement_r6.png`; congestion map: `runs/full-r8/`; IR maps and excerpts (worst
paths, clock tree, router, sign-off summary): `runs/full-r9/`.

## Status

Not signed off. The recorded sign-off run is of run full-r9, variant r21 (`signoff run
-D variant=r21 --record`, both modes, all three corners; figures in `runs/signoff.csv`). r21 is
r18 (the flow of commit 9e965a3 from r13's placement, routed by the flow of 62f4ded) with two
ECO stages on top: r19, the repair ECO of commit e2409ef (`make eco ECO_FROM=r18 ECO_REPAIRS=1`),
and r21, the reroute stage of commit e40cd9a that routes every clock trunk net again whole
(`make eco-reroute`, by way of r20). It ended SIGNOFF FAIL; every failing item now has a row in
`signoff/pending`. The RTL of every flow figure is commit 3c74e4e, which is also the RTL of this
commit. Records: `runs/full-r10.rst` (trial e2 routed), `runs/full-r9.rst` (r13 to r23), `runs/place-e1.rst` (trials e1 and e2), `runs/clock-c1.rst`, `runs/place-b1.rst`,
`runs/place-b2.rst`, `runs/place-b3.rst`, `runs/full-r8.rst`, `runs/full-r7.rst`,
`runs/runs.rst`. The bench, coverage and mutant figures are from this commit's bench.

Against r18, the previous recorded run:

| Item | r18 | r21 | What changed |
|---|---|---|---|
| router, lvs shorts; drc | 2, 2 shorts; clean | 0, none; clean | the ECO's repairs and reroute (r19) |
| antenna nets | 272 | 11 | three antenna rounds in the ECO (r19); 6 of the 11 are trunk nets routed again after the last round (r21) |
| recovery in func at ss | -0.011 ns | met, +0.482 ns | the reset branches' last delay cells trimmed (`rsmp_reset_branches::trim_all`) |
| ing_clk setup at ss | -0.168 ns, 5 endpoints | met | the ECO's repair on r18's extraction |
| core_clk setup at ss | +0.118 ns | -1.484 ns, 38 endpoints | buffers of the ECO's repair whose routed nets came out slow (wire114760: 0.231 pF in 1.614 ns) |
| output setup at ss | +0.661 ns | -1.200 ns on egr_tdata[24] | the register lies 4.3 mm from its pin (a flow fault, below); the ECO's repair added a slow buffer to that path |
| hold at ff | +0.019 ns | -0.006 ns, 1 endpoint (ing_tdata[92]) | |
| slew at ss | 850 pins | 693 pins | the ECO's repair; the worst (4.58 ns) on a net that it split |
| capacitance | bank 7's dout1[4] 28.35 fF | the same | |

Faults found and fixed in the ECO stage, each in its own commit with its evidence: resized
cells stayed locked at their origin (146 overlaps, r19's first attempt); the reset trim ran after
the placement estimate (EST-0104, second attempt); and a router pass on a routed database breaks
the clock trunk nets that it does not route itself (r19: 15 of 32 split, sign-off found 15
opens; r20, with those 15 routed again: the other 17 split; r21, all of them routed again:
none). The ECO stage and the flow's antenna rounds now route every trunk net again whole before
each router pass (`rsmp_ndr::unroute_trunk`).

A second ECO with repairs, on r21's own extraction (variant r22, no antenna rounds), confirmed
that fix: its own route left 0 of 117,753 nets split. Its sign-off (not recorded) is not better
than r21's: core_clk setup -1.699 ns at ss (120 endpoints) where the ECO had reported +0.062 ns,
output setup -1.245 ns, 4 capacitance pins, 13 antenna nets; slew at ss 595 pins. Both repair
ECOs (r19, r22) put buffers on long nets judged on placement estimates, and those nets came out
three to four times slower once routed through the centre channel. r21 stays the recorded run
(`runs/full-r9.rst`, r22). Three antenna rounds on r22 (variant r23, `make eco ECO_REPAIRS=0`),
with the trunk routed again whole in each, took the antenna nets to 0 in sign-off (not
recorded); each round's router pass reached 0 violations (13, 9 and 13 passes), and hold at ff is
met there (+0.0044 ns). r23 keeps r22's setup misses.

Why the repair ECOs diverged (read on r22's routed database, `runs/full-r9.rst`): the buffers'
nets were routed round the SRAM rows. The incremental global route found the centre channel
full and sent them down a gap between SRAMs, along a long edge's channel and back: wire114995's
net has its pins within 252 x 25 um and its wire over 740 x 631 um, 0.649 pF at ss against the
ECO's placement estimate of 0.049 pF. `scripts/net_detours.tcl` counts 81 nets more than 200 um
beyond their pins in r22, against 16 (none over 234 um) in r18's own route. The ECO stage now
reads its changed nets' guides after the incremental global route and stops before the detailed
route when more than 10 of them reach 400 um beyond their pins (FLW-0909); by the guides, r22
has 31 such nets and r18 none. `ECO_REPAIRS=2` repairs by sizing alone, with hold buffers as the
only new cells. As a plan on r23's routed database (`make eco-plan ECO_REPAIRS=2`, repairs
without routing), it took setup at ss from -1.679 to -0.788 ns on the stage's own extraction
(TNS -64.9 to -8.1 ns), with 230 drivers resized for slew and 456 cells by the setup repair
(`runs/full-r9/eco_plan_p1.txt`). No ECO with either has been routed yet.

The output setup miss has its cause: 72 of the 101 egress registers were placed at x = 681 um,
4.3 mm from their pins on the east edge, behind 8 to 11 buffers each, in every placement since
the output-register step came in. The step took the rows in order of height alone, and the rows
beside the SRAMs are cut into pieces at the same height, the west piece first. Commit 9ca9252
orders them by distance across and along and stops the flow when a register lands more than
150 um from its pin (FLW-0940, a bad case in `make check-cases`). Placement trial e1 with it
(`runs/place-e1.rst`): every output register within 150 um of its pin but the eight scan-outs.
The placer then moved all four lanes east, as the plan draws them, and pulled part of the
trajectory unit's lane-phase adder with them: core_clk at -2.58 ns after placement and -1.461 ns
after the tree's repair (r13's placement: -0.68 ns; r18 after the tree: -0.066 ns). Trial e2
adds `RSMP_TRAJ_OUTPUTS = 1` (`flow/traj_outputs.tcl`, the default since commit a039ed9): the 176 lane-output
registers of the trajectory unit are held at the west zone's east edge through global placement,
so that the long wire falls in their hop to the crossbar. e2 after placement: core_clk -0.70 ns;
after the tree's repair: +0.008 ns (r18: -0.066 ns); at global route 23 overflows, 5.87 m of wire
against r13's 7.34 m, and core_clk at -0.20 ns on the router's parasitics after repair (r18:
-0.14 ns).

e2 routed by the flow's own stages (run full-r10, `runs/full-r10.rst`, not signed off): the first
detailed route ended at 216 router markers after 30 passes (r18: 2), every one of them in the
crossbar, in the centre channel between x = 2,900 and 3,300 um, where 4,876 of the crossbar's
6,351 cells now sit between banks 3 and 7 (54.2% full after placement, against 46.0% in r13). The first of the flow's three antenna rounds (785 diodes)
ended its passes at 508 markers, and rounds 2 and 3 were stopped. Variant e4, the same route
without the antenna rounds, then GDS and a sign-off run, was running at this commit; no routed
timing figure of this placement exists yet. Trial e5 legalizes e2's placement again with one free site on each side
of every crossbar cell (`RSMP_XBAR_PAD = 1`, off by default): core_clk -0.76 ns after placement
(e2: -0.70 ns); its tree and global route were running at this commit.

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

RTL freeze: declared at commit 3c74e4e. The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | -1.484 ns at ss, 38 endpoints (u_xbar/lane_theta[93] into u_lane2's CORDIC, through a buffer of the ECO's repair); r18 +0.118 ns | full-r9 (r21), sign-off | open |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing met (r18: -0.168 ns); the reset ports' 2 ns bound met; cfg met; output setup -1.200 ns on egr_tdata[24] (core_clk) | full-r9 (r21), sign-off | ing and cfg met; egr_tdata[24] open |
| hold at every corner | ss +0.134 ns, tt +0.036 ns, ff -0.006 ns on one endpoint (ing_tdata[92]) in both modes; r18 met at every corner; r23 (not recorded) +0.0044 ns at ff | full-r9 (r21), sign-off; r23, sign-off | open in the recorded run (ff, 6 ps); met in r23 |
| recovery and removal in func and shift | func recovery +0.482 ns at ss (r18 -0.011 ns); func removal +0.106 ns at ff; shift removal +0.318 ns at ss, +0.143 ns at ff | full-r9 (r21), sign-off | met |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 6.047 / 0.570 ns at ss, 3.351 / 0.267 ns at tt, 2.206 / 0.170 ns at ff; r18 5.955 / 0.569 ns at ss; three attempts (runs full-r7, full-r9, clock-c1) missed the cap at ss, limited by the trunk (about 3.1 ns at ss to a far tap) | full-r9 (r21), `make check-clock-tree` on sign-off's extraction | insertion open at ss, skew met |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.720 / 0.616 ns at ss, 3.198 / 0.331 ns at tt, 2.115 / 0.212 ns at ff; cfg 1.717 / 0.181 ns at ss | full-r9 (r21), same | ing open at ss (insertion, skew) and tt (insertion), cfg met |
| port skew (sign-off's clocks check) | 0.468 ns, worst of the three clocks (r18: 0.463 ns) | full-r9 (r21), sign-off | met |
| gated and free branches balanced (finding B2) | core means 5.699 / 5.729 ns at ss (0.030 ns apart), ing 5.255 / 5.153 ns (0.102 ns) | full-r9 (r21), `make check-clock-tree` | met |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 on the placed netlist and on r21's final netlist, and fails on each of its five broken netlists | `make scan-flush` (CI: placed); full-r9 (r21) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 25.04% of the free area | full-r9 (r21), `make check-utilization` | met |
| global route without overflow | 14 overflows on the first route, left to the detailed router (r15: 22); placement trial e2: 23 | full-r9 (r18); place-e2 | open |
| placed core_clk within 5% of the period at ss (-0.625 ns or better) | -0.06 ns (trial e7: e2 with the placement setup repair and the crossbar padded); e6 -0.05 ns; e2 -0.70 ns without the repair; ing_clk +0.10 ns, cfg_clk met | place-e6 (e6, e7), `scripts/place_timing.tcl` | met in trials e6 and e7; no routed run has it yet |
| detailed route without violations; drc, lvs | router 0 violations; sign-off's routing, drc and lvs clean (r18: 2 shorts) | full-r9 (r21), sign-off | met |
| antenna rules | 11 nets over (r18: 272): 6 trunk nets routed again after the last round, worst core_fclk_spine_w2_net at 4,131.68 against 2,773.88; 5 left by the ECO's rounds. r23 (r22 with three antenna rounds, not recorded): 0 | full-r9 (r21), sign-off; r23, sign-off | open in the recorded run; met in r23 |
| slew and capacitance limits | 693 pins over at ss, 226 at tt, 223 at ff (r18: 850, 10, 0); worst 4.58 ns at ss on a net that the ECO's repair split; 16 listed SRAM inputs over 0.5 ns (worst 0.606 ns); capacitance: bank 7's dout1[4] at 28.35 fF against 27.56 fF at ss | full-r9 (r21), sign-off | open |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r9 (r21), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 1.03% (18.6 mV, VSS; VDD 18.3 mV) at 249.5 mW, fed at both ends of each met5 strap | full-r9 (r21), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 144 SRAM input pins over 0.040 ns at ss, 16 of them over 0.5 ns (worst 0.606 ns); listed under [[timing.macro_pin]] with their measured slew (`signoff/sram_pins.toml`, now from r21's reports) | full-r9 (r21), sign-off | open: the drivers beside the pins are not in the flow |
| about 40,000 placed cells | 90,308 synthesized; 123,968 placed after routing (sign-off's count), at COEF_W 10 | full-r9 (r21) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It passed in 71 minutes (4,273 s, beside a
12-thread route) on commit a039ed9, which turned `RSMP_TRAJ_OUTPUTS` on, in a clean clone with an
empty HOME. Later commits add records, report scripts, changes to the ECO stage (not run in
CI) and a placement padding that is off by default.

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
| `make check-utilization`, `make check-clock-tree`, `make ir-sources` | the project's own utilization, clock insertion and skew (per branch, ss/tt/ff), and IR feed-point checks on `CHECK_ODB`; `make check-cases` runs each on a bad input, and the output-register step with the old row order (it must stop on FLW-0940) |
| `make net-detours` | routed nets of `CHECK_ODB` that reach far beyond their pins (`scripts/net_detours.tcl`; a report, it fails only on a database without routes) |
| `make ir-map IR_DIR=...` | IR drop maps (PNG) of both supply nets from a sign-off run's `ir/` folder |
| `make signoff` | builds to GDS, then the full sign-off run (`signoff run signoff/rsmp.toml -D variant=$(FLOW_VARIANT)`), the utilization and clock-tree checks, the chain-flush test on the final netlist and the hand-off views |
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room; `ECO_REPAIRS=0` leaves the repairs out (marker spots, tap nets and antenna rounds only); `ECO_ANTENNA_ROUNDS` sets the antenna rounds (default 3, 0 for none); `ECO_REPAIRS=2` repairs by sizing and hold buffers only; the stage stops before the detailed route when more than `ECO_DETOUR_LIMIT` (10) changed nets have guides 400 um beyond their pins, and writes `net_detours.txt` after it. `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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

Open (each failing sign-off item of r21 has a row in `signoff/pending`):
- core_clk setup -1.484 ns at ss (38 endpoints) and output setup -1.200 ns on egr_tdata[24]
  (r21; r18: +0.118 and +0.661 ns). The worst path runs through wire114760, a buf_16 that the
  ECO's repair (r19) added, which drives 0.231 pF in 1.614 ns at ss: the repair judged the nets
  it made on placement estimates. The second repair ECO (r22, not recorded) ended at -1.699 ns
  the same way. The output path's register lies 4.3 mm from its pin: fixed in the flow (commit
  9ca9252) and in placement trial e1, not yet in a routed run.
- The traj-to-lane phase adder (u_traj/lane_theta) at -2.58 ns after placement in trial e1, with
  the lanes moved east beside the egress registers; trial e2 holds the trajectory unit's lane
  outputs in the west zone (`RSMP_TRAJ_OUTPUTS = 1`, the default since commit a039ed9):
  -0.70 ns after placement, -0.20 ns at global route. With a setup repair at placement
  (`RSMP_PLACE_REPAIR = 1`, the default since commit 9f89415), trials e6 and e7 place at -0.05
  and -0.06 ns (`runs/place-e6.rst`); routed timing of that placement is not yet measured.
- Hold at ff: -0.006 ns on one endpoint, ing_tdata[92] to u_ingest/tdata_q[92] (r21); met in r23 (+0.0044 ns, not recorded).
- Slew: 693 pins over at ss, 226 at tt, 223 at ff (r21); the worst, 4.58 ns at ss, on net114850,
  which the ECO's repair split; 16 of the listed SRAM inputs over 0.5 ns.
- Capacitance: bank 7's dout1[4], 28.35 fF against 27.56 fF at ss (r18 and r21); the ECO's repair
  reported none left on r18's extraction.
- 11 antenna nets (r21): 6 trunk nets routed again after the last antenna round, 5 left by the
  ECO's three rounds. r23 (not recorded) has none.
- A repair ECO on the routed database does not converge on this floorplan: r19 and r22 reported
  +0.065 and +0.062 ns and signed off at -1.484 and -1.699 ns. Cause found: the new buffers' nets
  were routed round the SRAM rows (3 to 13 times their estimate). The stage's detour stop and its
  sizing-only mode are written; the mode's repairs took r23 from -1.679 to -0.788 ns as a plan,
  without routing.
- e2, the first placement with the egress and trajectory-output steps, routed with 216 router
  markers after the first route, all in the crossbar in the centre channel (x = 2,900 to 3,300
  um); the first antenna round left 508. No sign-off figure of this placement exists yet. Next: the
  crossbar's cells padded (trial e5, not yet routed), or a repair of the markers' spots (`ECO_DRC`).
- Clock insertion over the plan's caps at ss (core 6.047 ns, ing 5.720 ns) and ing_clk at tt
  (3.198 ns); ing_clk skew 0.616 ns at ss (r21). Three attempts have missed the caps at ss
  (design review, finding B3); the trunk from the root gate to a far tap takes about 3.1 ns at
  ss against the plan's 2.2 ns.
- Global route leaves 14 overflows on its first route (r18), at the top edge of the lower SRAM
  row (y = 489.9 to 496.8 um); the detailed router clears them.
- SRAM input transitions (finding B1): 144 SRAM input pins over the macro's 0.040 ns at ss, 16 of
  them over 0.5 ns (r21), listed under [[timing.macro_pin]]. The step that gives each input a
  buf_16 and puts its register beside the pin (`flow/sram_registers.tcl`) is off in the flow; a
  placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, as the plan's review expects
  of any cell. That trial (b1) overflowed at global route (340) and was not routed.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Hand-off views: `make handoff FLOW_VARIANT=r21` wrote all of them from r21's database (GDS, an abstract LEF with 369 pins,
  pin order, netlist, SPEF at max and min RC, resolved SDC for func and shift,
  Liberty at ss_100C_1v60 and ff_n40C_1v95 with 584 timing arcs each, each corner from an OpenROAD run of its own, without the
  ports' driving cells). No database is signed off, so they are not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
