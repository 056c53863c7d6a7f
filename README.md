# Esterhazy-RSMP channel strip

`rsmp` is one channel strip of a LEO channel emulator's Doppler-compression resampler, in sky130hd.
It takes a 320 MS/s complex stream, four 12-bit I/Q samples per beat on `ing_clk` (100 MHz), holds
the last 4,096 samples in eight SRAM banks, and reads them back along a satellite trajectory with
a 40-bit fractional pointer on `core_clk` (80 MHz). Four lanes interpolate with a piecewise-parabolic
Farrow filter and rotate by the carrier Doppler phase, and four samples leave per core cycle on the
egress stream. A request/acknowledge register port on `cfg_clk` (25 MHz) holds configuration and
status. `ing_clk` and `core_clk` can be stopped on request. The block is a flat 4:1 strip of about
5.0 x 1.25 mm.

![routed layout](runs/full-r9/routed_r15.png)

Routed layout of run full-r9 (variant r15): the eight SRAMs in two rows, control and ingest to the
west, the lanes and crossbar to the east, egress registers along the east edge, the bank data
buses and the clock trunk in the centre channel. Placement picture:
`runs/full-r5/placement_r6.png`; congestion map: `runs/full-r8/`; IR maps: `runs/full-r9/`.

## Status

Not signed off. The recorded sign-off run is of run full-r9, variant r15 (`signoff run
-D variant=r15 --record`, both modes, all three corners; figures in `runs/signoff.csv`). r15 is
r13's flow (commit 2b95062, from r10's placement) with the reset synchronizers' removal delay on
branches of their own (`flow/reset_branches.tcl` of commit 9a17e87). It ended SIGNOFF FAIL: the
run was judged against rows written from r13's failures, and removal in shift mode, a new miss,
had no row; `signoff/pending` now holds a row for every item that failed (a later run of the
slack and clocks groups alone on r15 ends OPEN under them). Against run full-r8
(r10), r15 meets hold at every corner, the reset ports' bound, capacitance and the drc rules,
and has 934 pins over the slew limit instead of 2,840 and core_clk's skew at ss down from 1.456
to 0.623 ns (r13, same tree). It misses ing_clk setup by 0.247 ns on the ingest FIFO's row
enables, removal in shift mode by 0.415 ns at ss on 20 registers near the reset ports, ing_clk's
port skew (0.579 ns) and clock-pin slew at 7 pins (277 ps at tt), and it has 265 antenna nets and
10 router violations. The RTL of every flow figure is commit 3c74e4e, which is also the RTL of
this commit. Records: `runs/full-r9.rst` (r13 to r18), `runs/place-b1.rst`, `runs/full-r8.rst`,
`runs/full-r7.rst`, `runs/runs.rst`. The bench, coverage and mutant figures are from this commit's bench.

Since r15 the flow has the changes below. Run full-r9's variant r18 (flow of commit 9e965a3,
from r13's placement) uses all of them; it was routed at this commit's landing, with its antenna
rounds still running, and has no sign-off run yet. Its figures so far (`runs/full-r9.rst`):

| Change | Answers (r15) | r18 so far |
|---|---|---|
| a dlygate4sd3 between each reset synchronizer's bypass gate and its output gate (`flow/reset_branches.tcl`) | removal in shift mode -0.415 ns at ss | on r15's extraction with the shift SDC: +0.43 ns at ss, +0.19 ns at ff; all 7 cells placed in r18 |
| a clkbuf_8 per 100 um group of slow clock pins on a leaf net (`flow/clock_fixes.tcl`) | clock-pin slew 277 ps at tt, ing_clk port skew 0.579 ns | ing_clk tap 0's leaf got 3 buffers for groups of 2, 1 and 4 pins |
| tap nets without the trunk's double-width rule (`flow/trunk_match.tcl`) | rail shorts at two taps' matching cells | 2 router violations after the 30th iteration (r15: 10) |
| up to three antenna rounds after detailed routing (`flow/drt_antennas.tcl`) | 265 antenna nets | 272 nets before round 1, 34 after it (its router pass ended at 10 violations); rounds 2 and 3 running |
| SRAM inputs over the macro's 0.040 ns listed under [[timing.macro_pin]] with their measured slew (`signoff/sram_pins.toml`, written by `scripts/sram_macro_pins.py`) | 144 of the 934 slew pins | on r15, `--only electrical`: 790 pins over at ss, the 144 held to the SDC's 0.5 ns |

At global route r18 has core_clk at -0.14 ns and ing_clk at +0.05 ns on the router's parasitics
(r15: -0.28 and +0.07 ns; r15's sign-off then found ing_clk at -0.247 ns). A 40% slew margin at
global route (20% kept) stalled twice and was withdrawn. The ECO stage without repairs ran on r15
(variant r17): every router pass ended at 0 violations and the antenna nets fell from 268 to 7;
no sign-off run was made on it.

Finding B1's register and driver placement (`flow/sram_registers.tcl`) is in the flow but off
(`RSMP_SRAM_DRIVERS = 0`); only a placement trial (variant b1, `runs/place-b1.rst`) has run it.
Registers beside their pins alone left the SRAM inputs between 0.1 and 0.6 ns at ss (a flop's own
output is slow there), so each input gets a buf_16 of its own as well. With both, the 352
register-driven inputs lay between 0.06 and 0.08 ns at ss on placement parasitics (r13's
placement: up to 0.62 ns), and core_clk's placed slack was -0.45 ns (r13: -0.68 ns).

RTL freeze: declared at commit 3c74e4e. The first full sign-off run found no failure that needs
an RTL change before the flow's own repair has run to the end (see Open). From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| throughput 4 samples per core cycle | 4.0000 | bench workload run, `make bench` | met |
| bench, 12 runs from the specification | 12 of 12 pass | `make bench` | met |
| coverage 90% of lines and branches | 100% of 607 lines, 100% of 208 branches | `make coverage` | met |
| mutants: 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants` | met |
| core_clk 12.5 ns at ss_100C_1v60 | +0.096 ns at ss (u_cfg_cdc_core's shadow into u_traj's product); r10 +0.070 ns | full-r9 (r15), sign-off | met |
| ing_clk 10 ns, cfg_clk 40 ns at ss | ing -0.247 ns from u_ingest/clear_q to the FIFO's row enables (43 endpoints; r10 -0.066 ns); the reset ports' 2 ns bound met (r13 -1.118 ns); cfg met | full-r9 (r15), sign-off | ing open, cfg met |
| hold at every corner | ss +0.153 ns, tt +0.045 ns, ff +0.017 ns (ing_tdata[83]) in both modes | full-r9 (r15), sign-off | met |
| recovery and removal in func and shift | func met; shift removal -0.415 ns at ss, -0.229 ns at tt, -0.154 ns at ff on 20 registers reached through the synchronizers' bypass (worst u_traj/trj_ready from core_rst_n) | full-r9 (r15), sign-off | open |
| core_clk insertion 3.5 ns, skew 0.6 ns at every corner | 5.991 / 0.627 ns at ss, 3.310 / 0.295 ns at tt, 2.183 / 0.187 ns at ff; r10 5.598 / 1.456 ns at ss | full-r9 (r15), `make check-clock-tree` on sign-off's extraction | open at ss |
| ing_clk, cfg_clk insertion 3.0 ns, skew 0.5 ns | ing 5.706 / 0.776 ns at ss, 3.197 / 0.435 ns at tt, 2.123 / 0.281 ns at ff; cfg 1.706 / 0.174 ns at ss | full-r9 (r15), same | ing open at ss and tt, cfg met |
| port skew (sign-off's clocks check) | ing_clk 0.579 ns (u_ingest/tdata_q[0] and [1] behind a leaf buffer); r10 0.365 ns | full-r9 (r15), sign-off | open |
| gated and free branches balanced (finding B2) | core means 5.568 / 5.708 ns at ss (0.140 ns apart), ing 5.126 / 5.168 ns (0.042 ns) | full-r9 (r15), `make check-clock-tree` | core within 0.15 ns, ing met |
| scan: chains core 6, ing 1, cfg 1, stitched by placement | 8 chains, 8,378 registers; the flush test passes all 8 on the placed netlist and on r10's final netlist (not run on r15's) | `make scan-flush` (CI: placed); full-r8 (r10) final netlist | met |
| read address to egress at most 14 core cycles, fixed | 12 from the SRAM's sampling edge (13 from the address register) | RTL assertion, every bench run | met |
| starting utilization 46% | 46.09%; final 24.13% of the free area (r10; not run on r15) | full-r8 (r10), `make check-utilization` | met |
| global route without overflow | 22 overflows (r10: 17) | full-r9 (r13, r15) | open |
| detailed route without violations; drc, lvs | 10 router violations (6 shorts), 2 drc m1.2 markers and 5 lvs shorts, at core_clk tap 4's and ing_clk tap 5's matching cells and in lane 3's rotator | full-r9 (r15), sign-off | open |
| antenna rules | 265 nets over, worst ratio 1,744.91 against 400 (no round after detailed routing in r15) | full-r9 (r15), sign-off | open |
| slew and capacitance limits | 934 pins over at ss (r10: 2,840): 156 SRAM inputs (B1), 467 antenna diode pins, 311 others (median 0.541 ns); capacitance met; clock pins: 7 over 150 ps at tt, worst 277 ps | full-r9 (r15), sign-off | open |
| gate-level simulation, logic checks | gatesim (24 items: synthesized and final netlists), structure, equiv, rtl and crossings pass | full-r9 (r15), sign-off | met |
| static IR drop 3% per rail (plan), 5% (sign-off) | 1.02% (18.35 mV) at 247.9 mW, fed at both ends of each met5 strap | full-r9 (r15), sign-off | met |
| SRAM input transition 0.040 ns (finding B1) | 144 SRAM input pins over 0.040 ns at ss, worst 0.482 ns (bank 4's addr0[1]); now listed under [[timing.macro_pin]] with their measured slew; 12 din0 pins of bank 7 over the SDC's 0.5 ns | full-r9 (r15), sign-off | open: the drivers beside the pins are not in the flow yet |
| about 40,000 placed cells | 90,308 synthesized; 122,311 placed after routing (sign-off's count), at COEF_W 10 | full-r9 (r15) | off the plan's size; COEF_W is at its lowest accepted value |

## Use

Required tools on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and sky130A in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's unit tests, the bench and mutants through `signoff run --only
lock,design,bench,mutants`, the four-state check in Icarus, the flow through placement (with scan
insertion and stitching), `signoff run --early` on the placed database, the floorplan check and
the scan chain-flush test on the placed netlist. It passed in 72 minutes on commit f52a993 in a
clean clone with an empty HOME, beside a global-route and an ECO run. Later commits change the
global-route stage's slew margin, which it does not run, the project's check cases and records.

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

Open (each failing sign-off item of r15 has a row in `signoff/pending`):
- ing_clk setup -0.247 ns at ss (43 endpoints from u_ingest/clear_q to the FIFO's row enables).
  The FIFO's registers lie between x = 713 and 4,443 um, not in the west zone, and clear_q's
  clock comes about 0.5 ns late from a clock-leaf buffer (r13 and r15).
- Removal in shift mode: -0.415 ns at ss on 20 registers reached from the reset ports through the
  synchronizers' bypass (r15). The flow's SDC times func only. The flow now puts a delay cell
  behind each bypass gate, on a net that only shift mode times; on r15's extraction that gave
  +0.43 ns at ss and +0.19 ns at ff. r18 carries it; no sign-off run has judged it yet.
- Clock-pin slew (7 pins, 277 ps at tt) and ing_clk's port skew (0.579 ns), both from the one
  leaf buffer of ing_clk tap 0's leaf, which now is one buffer per 100 um group (no run yet).
- Slew: 934 pins over at ss, 467 of them antenna diode pins and 311 other pins, median 0.541 ns
  (r15). Two causes read from r15's extraction: a weak gate on a 180 um net (u_traj/_25044_,
  a31oi_2, 0.77 ns), and long nets that antenna rounds loaded with diodes (a bank 4 read-data net
  of 1 mm with 47 diodes, 0.78 ns). A 40% slew margin at global route stalled; the ECO stage's
  repair on the extracted design is the next step. 144 SRAM inputs are now held to the SDC's
  limit (finding B1).
- 265 antenna nets after detailed routing (r15). The flow now runs up to three antenna rounds
  after detailed routing with the tree's non-default rules off (`flow/drt_antennas.tcl`); r18
  runs them (272 nets before the first). On r13 the ECO stage's same rounds reached 4 nets, on r15
  (r17) 7.
- 10 router violations in r15: rail shorts among the tap-matching cells of core_clk tap 4 and
  ing_clk tap 5, whose nets carried the spine's double-width rule (now left off; r18's router
  ended at 2 violations before its antenna rounds), and
  shorts and a spacing in lane 3's rotator beside the centre channel, the spot of r10's and r13's
  markers too; sign-off's routing, drc and lvs checks see the same spots.
- The ECO stage: without repairs it converged on r13 (r16, which then failed its final placement
  check, since fixed) and on r15 (r17: database and GDS written, every router pass at 0
  violations, 7 antenna nets left; no sign-off run). With repairs (r12 on r10)
  its incremental routes did not converge at about 1,500 changed nets.
- Clock insertion over the plan's caps at ss (core 5.991 ns, ing 5.706 ns; core at tt and ff
  meets), core_clk skew 0.627 ns and ing_clk skew 0.776 ns at ss (r15).
- Global route leaves 22 overflows (r13, r15), 14 in r18's first route.
- SRAM input transitions (finding B1): 144 SRAM input pins over the macro's 0.040 ns at ss, worst
  0.482 ns (r15), now listed under [[timing.macro_pin]]. The step that gives each input a buf_16
  and puts its register beside the pin (`flow/sram_registers.tcl`) is off in the flow; a
  placement trial gave 0.06 to 0.08 ns at ss, still over 0.040 ns, as the plan's review
  expects of any cell.
- The lanes and the ingest FIFO are not held to their zones; placement regions failed.
- Hand-off views: `make handoff FLOW_VARIANT=r10` wrote all of them from r10's database (GDS, an
  abstract LEF with 369 pins, pin order, netlist, SPEF at max and min RC, resolved SDC for func and
  shift, Liberty at ss_100C_1v60 and ff_n40C_1v95, each from a session of its own, with 584
  timing arcs each). They were not rewritten from r15, and no database is signed off, so they are
  not the hand-off yet.
- Cell count off the plan's 40,000 (see the table).
