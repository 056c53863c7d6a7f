Run full-r8: the plan's clock trunk, ingest registers at their pins, repair at global route
=========================================================================================

Flow variants on the RTL of commit 3c74e4e, both starting from run full-r5's placement (variant
r6: same synthesis, floorplan and placement, 3_place.odb copied):

- **r10**: the tree, global route and detailed route with the flow of commit 355e715 (trunk,
  tap matching, ingest registers, clock port buffers, repair at global route, reset removal in the
  flow SDC), 8 threads to global route; detailed routing in three attempts (below), the third with commit 8c55102's settings.
- **r11**: r10 with the spine repeated every 1.2 mm (``RSMP_SPINE_SEGMENT_UM=1200``, commit
  daf6a58), through global route only, 8 threads.

Causes found in run full-r7 (r8)
--------------------------------

The sign-off run of r8 failed slack, clocks and electrical. Read path by path, most of it came
from the clock tree:

- core_clk insertion was 8.572 ns at ss. The tree builder put each branch's root at the centre of
  its sinks, 2.5 mm from the west-edge root gate; the way there got nine buf_16 and buf_8 "wire"
  buffers from ``-repair_clock_nets``, and the H-tree below it a clkbuf_16 every 300 to 450 um:
  23 to 34 cells from gate to register, about 0.3 ns each at ss.
- The free-running branch matched the gated one with 30 clkbuf_4 in a row. After routing the two
  branches were 0.55 ns apart, so setup from the configuration shadows (free) into the trajectory
  unit (gated) failed by 1.15 ns, and hold between them by 0.6 ns.
- Removal in shift mode (-1.571 ns) was at the reset synchronizers, whose clear pins the reset
  ports reach directly in every mode: the flow SDC had cut that hold relation, so no repair saw it.
  The synchronizers' clock was also 1.3 ns later than the mean through the delay line above.
- ing_tdata setup (-0.707 ns): the placer put the 96 ingest data registers beside the FIFO words
  they feed, up to 3.7 mm from their pins, behind strings of up to 8 repair buffers.
- Slew (4,924 pins) and capacitance: the flow did no repair after the tree on the router's
  parasitics (SKIP_INCREMENTAL_REPAIR = 1).

Changes (commit 355e715)
------------------------

- ``flow/clock_trunk.tcl``: for each branch of core_clk and ing_clk, a clkbuf_16 beside the root
  gate, one repeater on the way to the strip's centre along the centre channel, a west and an east
  spine driver at the centre, and one tap per eighth of the strip on the channel. Each slab's
  sinks of the branch hang on its tap; the tree builder gets only the 19 tap nets and cfg_clk.
  The free-running branch takes its gated twin's route. The trunk nets get double width and
  spacing (an NDR) and are held from repair until antenna repair. Horizontal runs are on met3;
  met4 runs north-south and carries the straps, so the plan's met4 trunk is met3 here, the same
  sheet resistance in the kit's LEF (0.047 ohm per square).
- ``flow/trunk_match.tcl``: after the tree, delay cells (clkbuf_4) in front of each early tap until
  its sinks' mean arrival at ss is within half a cell of the latest gated tap of its clock.
- ``flow/input_registers.tcl``: the ingest data registers fixed beside their pins before the tree;
  421 repair buffers strung toward their old places removed.
- ``flow/clock_roots.tcl``: a clkbuf_8 between core_clk and ing_clk and their gates.
- ``flow/rsmp_flow.sdc``: the reset ports' minimum arrival at the synchronizers, as in shift mode.
- ``flow/config.mk``: repair at global route (SKIP_INCREMENTAL_REPAIR = 0).

Clock trees after the tree step (``clock_tree_cts_r10.txt``)
------------------------------------------------------------

``make check-clock-tree CHECK_ODB=.../r10/4_cts.odb``, placement estimates (no extraction yet):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (max), ns
     - Skew, ns
     - r8 after routing (extracted), ns
     - Cap (plan), ns
   * - core_clk, ss
     - 5.769
     - 1.442 (0.45 without the 16 SRAM clock pins)
     - 8.572 / 2.620
     - 3.5 / 0.6
   * - core_clk, tt
     - 3.171
     - 0.782
     - 4.682 / 1.330
     - 3.5 / 0.6
   * - core_clk, ff
     - 2.077
     - 0.514
     - 3.080 / 0.865
     - 3.5 / 0.6
   * - ing_clk, ss / tt / ff
     - 5.353 / 2.949 / 1.935
     - 0.242 / 0.145 / 0.102
     - 6.984 / 0.697 at ss
     - 3.0 / 0.5
   * - cfg_clk, ss
     - 1.884
     - 0.189
     - 1.720 / 0.173
     - 3.0 / 0.5

The gated and free branch means are 0.076 ns (core) and 0.007 ns (ing) apart at ss. The SRAM clock pins arrive about
1.1 ns before the registers: the tree builder gives a tap's macros a tree of their own, one or two
levels deep. Their setup paths had 1.46 ns to spare at ss in the same estimate, so they were left.
The taps' mean register arrivals lie within 0.15 ns of each other (5.457 to 5.606 ns for core_clk).

Stage by stage at ss (a register of lane 3, placement estimate, arrival at each cell's output):
port buffer 0.26 ns, root gate +0.32, trunk driver +0.55, repeater +0.77, spine driver +0.94,
delay cell with the spine's wire +0.57, tap +0.32, then the tree builder's five levels +1.79 ns
(5.51 ns). From the gate's output to the tap's, the trunk takes 3.15 ns with its one delay cell,
against the plan's 2.2 ns; the tree below takes twice the plan's 0.9 ns, since 430 to 1,480 sinks
per tap need four or five levels of clkbuf_16 at about 0.4 ns each.

Global route of r10 (``global_route_r10.txt``)
----------------------------------------------

- First route: 17 overflows (29 in r8), wire 7,338,840 um of guides.
- repair_design on the router's parasitics: 651 slew and 135 capacitance violations, 1,369
  buffers, 488 resized.
- repair_timing: core_clk from -1.308 to -0.153 ns at ss (363 endpoints to 3, the trajectory
  unit's product registers); 3 hold endpoints repaired.
- Antenna repair: 1,161 jumpers and 3,570 diodes in five rounds; check_antennas on the guides then
  found 0 nets over.
- ``scripts/grt_timing.tcl`` on 5_1_grt.odb (ss, the router's parasitics, func SDC): core_clk
  -0.13 ns (a lane's CORDIC start register and the trajectory unit's products), ing_clk +0.30 ns,
  hold +0.11 ns and removal +0.43 ns at worst; the reset ports' 2 ns bound into the synchronizers
  has 0.04 ns to spare. 547 pins over the 0.5 ns slew limit, 356 of them antenna diodes on the
  trunk nets and the rest on the spines, their taps' delay cells, SRAM clock and data inputs and
  about 150 signal nets; 13 SRAM dout1 pins over their capacitance limit. In shift mode every
  group meets, removal at +0.32 ns.
- The first attempt stopped in antenna repair with ODB-0373: a diode cannot join a net held from
  repair. ``flow/grt_setup.tcl`` now ends the trunk nets' hold first; the second attempt passed.

.. image:: full-r8/global_route_congestion_r10.png

Global router's congestion map of r10 (``scripts/layout_image.tcl`` with ``HEATMAP=Routing``):
as in r8, the centre channel carries the heaviest use.

Global route of r11 (``global_route_r11.txt``)
----------------------------------------------

r11 repeats each spine every 1.2 mm. In the router's estimate at ss the spine slew fell from 0.86
to 0.63 ns (limit 0.5 ns) and slew violators from 547 to 527, most of them antenna diodes on the
trunk nets (``scripts/grt_timing.tcl`` on each 5_1_grt.odb; commit daf6a58's message says 560,
which counted r10's 13 capacitance violators too); insertion rose by 0.06 ns (core) and 0.18 ns (ing), and setup after repair was -0.188
ns against -0.153. The default stays one segment per side; the extraction, which sees the trunk's
double width, decides.

Detailed route of r10
---------------------

- First attempt (7 threads, routing settings of commit 355e715): the router's pass ended at its
  30th iteration with 5 violations (105,490 at the first, 43 from the 25th). The flow's antenna
  round after it inserted 578 diodes, and its incremental global route then stopped with GRT-0183
  (heap underflow in 3D maze routing, on bank 0's din0[21] net). The stage writes nothing on an
  error, so the routed design was lost after 1 h 57 min.
- Second attempt (14 threads, commit 303ba5e: MAX_REPAIR_ANTENNAS_ITER_DRT = 0): the pass repeated
  the first attempt's violation counts iteration by iteration and ended at 5 again after 1 h 25
  min. The flow still ran one antenna round, since it runs one whenever that variable is set, and
  stopped the same way. The flow's switch for skipping the round is SKIP_ANTENNA_REPAIR_POST_DRT,
  which the next commit sets.
- Third attempt (14 threads, SKIP_ANTENNA_REPAIR_POST_DRT = 1): its process ended before the
  router's pass did, and it wrote nothing.
- Fourth attempt, same commit and settings, 14 threads, through fill, the final report and GDS
  (``detailed_route_r10.txt``): the pass repeated the earlier counts and ended at 5 violations at
  its 30th iteration, 1 h 30 min. 5,838,344 um of wire, 827,014 vias. The antenna check after the
  pass found 309 nets over the ratio; the flow's round is skipped, so they stay.

.. image:: full-r8/routed_r10.png

Routed layout of r10 (the flow's final picture, scaled): the centre channel carries the bank data
buses and the clock trunk on met3.

Sign-off of r10
---------------

``signoff run signoff/rsmp.toml -D variant=r10 -j 4`` (``signoff_r10.txt``, worst paths in
``worst_paths_r10.txt`` by ``scripts/worst_paths.py``), both modes, all three corners: SIGNOFF
FAIL, 22 checks passed; routing, drc, lvs, slack, clocks, electrical and record failed, antenna
open. With ``signoff/pending`` rewritten for r10's failures, the run was repeated with
``--record`` (``-j 3``, out build/signoff/r10-record): SIGNOFF OPEN, 22 checks passed, routing,
antenna, drc, lvs, slack, clocks and electrical open, and ``runs/signoff.csv`` holds its figures.
Against r8's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - r8 (full-r7)
     - r10 (full-r8)
   * - setup at ss, func
     - -1.152 ns, 205 endpoints
     - -0.066 ns, 7 endpoints (ing_clk: u_ingest/clear_q to the FIFO's row enables)
   * - setup at ss, shift
     - +0.668 ns
     - +0.670 ns
   * - hold, worst corner
     - -0.597 ns at ss, 54 endpoints
     - -0.002 ns at ff, 1 endpoint (ing_tdata[37]); ss +0.080 ns, tt +0.020 ns
   * - removal in shift
     - -1.571 ns at ss
     - met
   * - output setup
     - -0.265 ns at egr_tdata[24]
     - met
   * - port skew
     - 2.014 ns at ss
     - 0.365 ns, met
   * - clock-pin slew at tt
     - 342 ps, 150 pins over 150 ps
     - 199.8 ps, 8 pins over
   * - clock port buffers
     - missing
     - met (clkbuf_8)
   * - slew, pins over at ss
     - 4,924 (worst 3.277 ns)
     - 2,840: 145 SRAM inputs over the macro's 0.040 ns, 2,696 over 0.5 ns (median 0.54 ns, worst 0.94 ns; 714 antenna diode pins)
   * - capacitance, pins over at ss
     - 61 (the ing_clk root gate, SRAM dout1)
     - 17, all SRAM dout1 (worst 35.46 fF against 27.56 fF)
   * - antenna
     - 18 nets
     - 309 nets (the flow's round after detailed routing skipped), worst ratio 2,339.87
   * - routing, drc, lvs
     - pass
     - 5 router violations (3 spacing, 2 shorts), 3 drc spacing markers, 2 lvs shorts, all at
       the router's markers in lane 3's rotator and at core_gclk_tap4
   * - IR drop
     - 0.99%
     - 1.02% (18.39 mV on VSS) at 245.2 mW
   * - cell area
     - 933,082 um2
     - 956,262 um2, 120,444 cells

Clock trees with sign-off's extraction (``clock_tree_r10.txt``, ``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - insertion (max)
     - skew
     - gated / free means
   * - core_clk ss
     - 5.598 ns (cap 3.5)
     - 1.456 ns (cap 0.6)
     - 5.234 / 5.085 ns
   * - core_clk tt
     - 3.091 ns
     - 0.779 ns
     - 2.915 / 2.819 ns
   * - core_clk ff
     - 2.012 ns
     - 0.505 ns
     - 1.909 / 1.841 ns
   * - ing_clk ss
     - 5.165 ns (cap 3.0)
     - 0.425 ns
     - 4.933 / 4.939 ns
   * - ing_clk tt
     - 2.873 ns
     - 0.228 ns
     - 2.737 / 2.758 ns
   * - cfg_clk ss
     - 1.686 ns
     - 0.176 ns
     - one branch

core_clk's skew comes from the 16 SRAM clock pins, which arrive first (4.143 ns at ss against a
register mean of 5.234 ns). The trunk's own slew is high: with sign-off's extraction at ss the
spine nets reach 0.70 to 0.85 ns and the trunk segments 0.46 to 0.52 ns. Each spine is one
clkbuf_16 driving about 2.3 mm of met3 with four taps and up to 39 antenna diodes; the first
trunk segment lost its non-default rule in routing.

Utilization (``make check-utilization``): starting 46.09%, final 24.13% of the free area (120,444
cells without fill, decap or tap). Chain flush on the final netlist (``make scan-flush``): all 8
chains pass, and the five broken netlists fail it. IR maps: ``ir_VDD_r10.png``,
``ir_VSS_r10.png`` (``make ir-map``); worst drop 18.12 mV on VDD and 18.39 mV on VSS.

What r10 shows: the trunk, the ingest registers at their pins and repair at global route took
setup from -1.152 to -0.066 ns and hold from -0.597 to -0.002 ns, and closed removal, output
setup, port skew and the clock port buffers. What is left after routing is slew, antennas
(the router's wires break the ratio where global route's guides did not), 5 router violations,
and the clock insertion over the plan's caps.

ECO on r10 (variant r12)
------------------------

``make eco ECO_FROM=r10 FLOW_VARIANT=r12 ECO_THREADS=8`` with r10's router report as ECO_DRC
(``eco_r12.txt``). The script then sourced the flow's global-route setup and took the trunk's
non-default rule off before its antenna rounds; it did not yet have the steps below.

- On this stage's extraction at ss (flow SDC): setup -0.062 ns and hold +0.018 ns before; repair
  fixed 679 slew and 21 capacitance violations (180 buffers, 387 resized), setup reached +0.004
  ns, and 4 hold buffers took hold to +0.031 ns.
- 1,688 nets changed; 1,502 routed ones lost their wires. The router's pass ended at 53
  violations after its 30 iterations, about 10 minutes each near the end, 22 GB.
- Antenna round 1 (no GRT-0183 this time, with the rule off): 434 nets over, 832 diodes; the
  router's pass after it ended at 105. Round 2: 61 nets, 223 diodes; r12 was stopped while its
  router started on them, to free its cores for run full-r9 (r13), so it has no final database.

What r12 shows: the repairs are small and meet timing on the extraction, but the incremental
route after them does not converge (53, then 105 violations, against r10's 5), and each antenna
round reroutes enough to need another 45-minute pass. The ECO's repairs are better moved ahead
of detailed routing: into the flow's repair at global route with margins, so that the router's
one pass routes them.

Steps added to the ECO script after r12 started (commit 61c774a), judged without routing on r10
(``eco_plan_r10.txt``, ECO_PLAN_ONLY=1, as ``make eco-plan`` runs it):

- A clkbuf_8 at the centre of the clock pins over 0.2 ns at ss on each leaf net: two nets
  (egr_tvalid's, behind free-running tap 7, and one leaf of ing_clk's tap 0 with 7 pins).
- Delay cells (clkbuf_4) in front of each SRAM clock pin, one a round, until it lies within
  0.45 ns of the latest register: 47 cells, the 16 pins from 4.30 to 4.80 ns up to 5.30 to
  5.51 ns at ss against a target of 5.449 ns. Legalization moved one new cell by 213.5 um;
  which cell it was has not been looked at (each delay cell is placed at its SRAM pin, inside
  the macro's halo).
- repair_design with 20% slew and capacitance margins: 2,464 slew and 56 capacitance violations
  found, 746 buffers and 1,772 resized, against r12's 180 and 387.
- After all repairs: setup +0.056 ns, hold +0.031 ns, 162 pins over the slew limit and 2 over
  capacitance on this stage's estimate. No routed database has these steps.
