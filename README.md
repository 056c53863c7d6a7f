# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r9/routed_r18.png)

Routed layout of run full-r9 (variant r18): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r5/placement_r6.png`; congestion map: `runs/full-r8/`; IR maps and excerpts (worst
paths, clock tree, router, sign-off summary): `runs/full-r9/`.

## Status

Not signed off. The recorded sign-off run is of run full-r9, variant r18 (`signoff run
-D variant=r18 --record`, both modes, all three corners; figures in `runs/signoff.csv`). r18 is
the flow of commit 9e965a3 from r13's placement (tree and global route again), routed again by
the flow of commit 62f4ded without antenna rounds after the router. It ended SIGNOFF FAIL, and
every failing item has a row in `signoff/pending` (a run of the slack and clocks groups alone
then ends OPEN under them). The RTL of every flow figure is commit 3c74e4e, which is also the RTL
of this commit. Records: `runs/full-r9.rst` (r13 to r19), `runs/place-b1.rst`, `runs/place-b2.rst`, `runs/place-b3.rst`,
`runs/full-r8.rst`, `runs/full-r7.rst`, `runs/runs.rst`. The bench, coverage and mutant figures
are from this commit's bench.

Against r15, the previous recorded run:

| Item | r15 | r18 | What changed |
|---|---|---|---|
| removal in shift mode at ss | -0.415 ns, 20 endpoints | met, +0.432 ns | a dlygate4sd3 behind each reset synchronizer's bypass gate (`flow/reset_branches.tcl`) |
| clock-pin slew at tt | 277 ps on 7 pins | met | a clkbuf_8 per 100 um group of slow clock pins on a leaf (`flow/clock_fixes.tcl`) |
| ing_clk port skew | 0.579 ns | met | the same leaf buffers |
| router violations, lvs shorts, drc | 10, 5 shorts, 2 m1.2 markers | 2, 2 shorts, drc clean | tap nets without the trunk's double-width rule (`flow/trunk_match.tcl`) |
| ing_clk setup at ss | -0.247 ns, 43 endpoints | -0.168 ns, 5 endpoints | the leaf buffers; the FIFO's spread remains |
| core_clk setup at ss | +0.096 ns | +0.118 ns | |
| hold, worst corner (ff) | +0.017 ns | +0.019 ns | |
| recovery in func at ss | met | -0.011 ns, 2 endpoints (core_rst_n to u_rst_sync_core) | the synchronizers' branch delay cells for removal at ff |
| slew at ss | 934 pins | 850 pins: 563 antenna diode pins, 273 others (median 0.548 ns), 14 SRAM inputs over 0.5 ns | |
| capacitance | met | 1 pin: bank 7's dout1[4], 28.35 fF against 27.56 fF at ss | |
| antenna nets | 265 | 272 (no round after the router) | rounds moved to the ECO stage |

The ECO stage with repairs runs on r18 as variant r19 (`make eco ECO_FROM=r18 ECO_REPAIRS=1`, 8
threads). On r18's own extraction its repair took the slew violations from 594 to 39 and setup
from -0.166 to +0.065 ns before routing (`runs/full-r9.rst`). Its router left 30 violations after
the first route and 70 after the first antenna round (met1 and mcon, between nets that r18
already had; cause not read yet); the later rounds were still running at this commit, with no
sign-off figure.

The recovery miss comes from the second delay cell on u_rst_sync_core's branch, which overshot
the removal margin (+0.371 against 0.15 ns in the tree step). The tree step and the ECO stage now
swap the last cell of each branch for the weakest of its family that keeps the margin
(`rsmp_reset_branches::trim`); on r18's tree that gave 0.161 ns at u_rst_sync_core with a
clkdlybuf4s15. No routed run has it yet.

Fault found and fixed since r15: the ECO stage took the tree's non-default rules off every net
before routing and kept the routed trunk wires. On r15 (variant r17) the router then left 12
trunk and spine nets open and 8 minimum-area markers on them (sign-off of r17, not recorded). The
rules now come off only for the incremental global routes (`rsmp_ndr` in `flow/grt_setup.tcl`).

Finding B1's register and driver placement (`flow/sram_registers.tcl`) is in the flow but off
(`RSMP_SRAM_DRIVERS = 0`). In placement trial b1 the 352 register-driven inputs lay between 0.06
and 0.08 ns at ss on placement parasitics (r13's placement: up to 0.62 ns). b1 went on to the
tree and global route: 340 overflows (r18: 14), routing demand up 9%, and core_clk -0.25 ns at
global route (r18: -0.14 ns), since every net into a moved register now crosses to the SRAM edge
(`runs/place-b1.rst`). It was not routed further. Trial b3 fixes only the buffers beside the
pins (`RSMP_SRAM_DRIVERS = 2`): the same 0.06 to 0.08 ns at the SRAM inputs after placement, but
core_clk at -1.03 ns there, since bank 7's read_enable register followed its buffer east
(`runs/place-b3.rst`). Its global route's first route overflowed at 23 places with 7% less
demand than r18's; its repair had not finished at this commit. A placement
region for the ingest FIFO failed twice (`runs/place-b2.rst`).

RTL freeze: declared at commit 3c74e4e. The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | +0.118 ns at ss (u_xbar/lane_theta[93] into u_lane2's CORDIC); r15 +0.096 ns | full-r9 (r18), sign-off | met |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing -0.168 ns from u_ingest/clear_q to the FIFO's row enables (5 endpoints; r15 -0.247 ns, 43); the reset ports' 2 ns bound met; cfg met | full-r9 (r18), sign-off | ing open, cfg met |
| hold at every corner | ss +0.160 ns, tt +0.054 ns, ff +0.019 ns (ing_tdata[68]) in both modes | full-r9 (r18), sign-off | met |
| recovery and removal in func and shift | shift met (removal +0.432 ns at ss, +0.188 ns at ff; r15 -0.415 ns at ss); func removal met; func recovery -0.011 ns at ss on 2 endpoints (core_rst_n to u_rst_sync_core's stages) | full-r9 (r18), sign-off | open (func recovery) |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.955 / 0.569 ns at ss, 3.285 / 0.258 ns at tt, 2.167 / 0.166 ns at ff; r15 5.991 / 0.627 ns at ss | full-r9 (r18), `make check-clock-tree` on sign-off's extraction | insertion open at ss, skew met |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.642 / 0.604 ns at ss, 3.155 / 0.322 ns at tt, 2.091 / 0.207 ns at ff; cfg 1.711 / 0.175 ns at ss | full-r9 (r18), same | ing open at ss (insertion, skew) and tt (insertion), cfg met |
| port skew (sign-off's clocks check) | 0.463 ns, worst of the three clocks (r15: ing_clk 0.579 ns) | full-r9 (r18), sign-off | met |
| gated and free branches balanced (finding B2) | core means 5.593 / 5.674 ns at ss (0.081 ns apart), ing 5.181 / 5.128 ns (0.053 ns) | full-r9 (r18), `make check-clock-tree` | met |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 on the placed netlist and on r18's final netlist, and fails on each of its five broken netlists | `make scan-flush` (CI: placed); full-r9 (r18) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 24.81% of the free area | full-r9 (r18), `make check-utilization` | met |
| global route without overflow | 14 overflows on the first route, left to the detailed router (r15: 22) | full-r9 (r18) | open |
| detailed route without violations; drc, lvs | 2 router violations, both shorts (met1 VSS to a lane 0 Farrow net; met2 in lane 3's rotator beside the centre channel), the same 2 lvs shorts; drc clean (r15: 10, 5 and 2 markers) | full-r9 (r18), sign-off | open |
| antenna rules | 272 nets over, worst 3,362.22 against 400 (no round after detailed routing in r18; the ECO stage's rounds on r15 left 7) | full-r9 (r18), sign-off | open |
| slew and capacitance limits | 850 pins over at ss (r15: 934): 563 antenna diode pins, 273 others (median 0.548 ns, worst 0.789 ns), 14 listed SRAM inputs over 0.5 ns; capacitance: bank 7's dout1[4] at 28.35 fF against 27.56 fF at ss | full-r9 (r18), sign-off | open |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r9 (r18), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 1.02% (18.35 mV, VSS; VDD 18.10 mV) at 248.0 mW, fed at both ends of each met5 strap | full-r9 (r18), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 144 SRAM input pins over 0.040 ns at ss, worst 0.626 ns; listed under [[timing.macro_pin]] with their measured slew (`signoff/sram_pins.toml`, now from r18's reports) | full-r9 (r18), sign-off | open: the drivers beside the pins are not in the flow yet |
| about 40,000 placed cells | 90,308 synthesized; 122,477 placed after routing (sign-off's count), at COEF_W 10 | full-r9 (r18) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It passed in about an hour on commit d125a0c in
a clean clone with an empty HOME, beside an ECO run at 10 threads.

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
| `make eco ECO_FROM=V FLOW_VARIANT=W` | ECO on variant V's routed database (`flow/eco_timing.tcl`): slew, capacitance, setup and hold repair on extracted parasitics, old cells locked, changed nets routed again, then antenna rounds; the final report and GDS of W follow. `ECO_DRC` names a router report whose markers get room; `ECO_REPAIRS=0` leaves the repairs out (marker spots, tap nets and antenna rounds only). `make eco-plan` with the same arguments runs the repairs only and reports slack, slew and capacitance, without routing or writing a database |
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

Open (each failing sign-off item of r18 has a row in `signoff/pending`):
- ing_clk setup -0.168 ns at ss (5 endpoints from u_ingest/clear_q to the FIFO's row enables,
  r18). The FIFO's registers lie between x = 713 and 4,443 um, not in the west zone. Two placement
  regions for the FIFO failed (trial b2: the legalizer could not move other cells out of a region
  over the whole zone; a narrower one made global placement diverge). The ECO stage's repair
  reports +0.065 ns on r18's extraction before its routing (r19, running).
- Recovery in func mode: -0.011 ns at ss from core_rst_n into u_rst_sync_core's two stages (r18).
  The delay cells that the flow puts on the synchronizers' branches for removal at ff cost it.
- Slew: 850 pins over at ss (r18), 563 of them antenna diode pins and 273 other pins, median
  0.548 ns; 14 of the listed SRAM inputs are over 0.5 ns. Causes read from r15: a weak gate on a
  180 um net, and long nets loaded with diodes. The ECO stage's repair took the count on r18's
  extraction from 594 to 39 before routing (r19).
- Capacitance: bank 7's dout1[4], 28.35 fF against 27.56 fF at ss (r18).
- 272 antenna nets (r18, no round after the router). The rounds after the router cost about an
  hour each in the flow; the ECO stage runs them (on r15: 268 nets to 7).
- 2 router shorts, and the same 2 in lvs (r18): met1 VSS to a lane 0 Farrow net, met2 in lane 3's
  rotator beside the centre channel, the spot of r10's to r15's markers.
- Clock insertion over the plan's caps at ss (core 5.955 ns, ing 5.642 ns) and ing_clk at tt
  (3.155 ns); ing_clk skew 0.604 ns at ss (r18).
- Global route leaves 14 overflows on its first route (r18).
- SRAM input transitions (finding B1): 144 SRAM input pins over the macro's 0.040 ns at ss, worst
  0.626 ns (r18), listed under [[timing.macro_pin]]. The step that gives each input a buf_16
  and puts its register beside the pin (`flow/sram_registers.tcl`) is off in the flow; a
  placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, as the plan's review
  expects of any cell. That trial (b1) overflowed at global route (340) and was not routed.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Hand-off views: `make handoff FLOW_VARIANT=r18` wrote all of them from r18's database (GDS, an
  abstract LEF with 369 pins, pin order, netlist, SPEF at max and min RC, resolved SDC for func and
  shift, Liberty at ss_100C_1v60 and ff_n40C_1v95 with 584 timing arcs each, each corner from a
  session of its own). The Liberty views
  are now written without the ports' driving cells: with them, cfg_clk's clock-tree arc at ss
  read 1.710 ns (max, rise) instead of 1.237 ns. No database is signed off, so they are not the
  hand-off yet.
- Cell count off the plan's 40,000 (see the table).
