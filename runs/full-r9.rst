Run full-r9: the ECO's repairs moved ahead of detailed routing
==============================================================

Variant r13, on the RTL of commit 3c74e4e, from run full-r8's placement (r10's results up to
3_place.odb copied), with the flow of commit 2b95062. Each change answers a figure of r10's
sign-off (``full-r8.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - r10 figure that it answers
   * - a clkbuf_8 at the centre of the clock pins over 0.2 ns at ss on each leaf net, after the
       tree (``flow/clock_fixes.tcl`` from ``flow/post_cts.tcl``)
     - 8 clock pins over 150 ps at tt, worst 199.8 ps (egr_tvalid alone on free-running tap 7;
       one leaf of ing_clk's tap 0)
   * - delay cells in front of the SRAM clock pins up to within 0.45 ns of the latest register,
       after the tree
     - core_clk skew 1.456 ns at ss: the SRAM clock pins arrive first (4.143 ns against a
       register mean of 5.234 ns)
   * - repair_design at global route with 20% slew and capacitance margins
       (``flow/grt_setup.tcl``)
     - 2,696 pins over the 0.5 ns slew limit, median 0.54 ns
   * - antenna repair at global route with a 30% ratio margin (20% before)
     - 309 nets over the ratio after detailed routing
   * - trunk runs of at most 1 mm (1.5 mm before) and spine segments of at most 800 um (one per
       side before); every trunk segment's net gets the double-width rule and the hold
     - spines at 0.70 to 0.85 ns and runs of 1.1 to 1.4 mm at 0.46 to 0.52 ns of slew at ss;
       the first segment was routed at single width

Tree and global route, 8 threads
--------------------------------

- Trunk: 3 segments from each root gate to the strip's centre (FLW-0944). Tap matching put 60
  delay cells in front of early taps (54 in r10) and matched the taps to 5.940 ns (core) and
  5.469 ns (ing) at ss, against 5.482 and 5.242 ns in r10: the extra repeaters add about
  0.45 ns (core) and 0.23 ns (ing) of insertion in the placement estimate.
- Clock fixes after the tree: a clkbuf_8 on egr_tvalid's clock and one on the 7 ingest pins of
  ing_clk tap 0's leaf; 52 delay cells before the 16 SRAM clock pins, which now arrive within
  0.02 to 0.13 ns of their 5.866 ns target (latest register 6.316 ns, placement estimate).
- Hold repair after the tree started at -0.889 ns on the reset synchronizers' clear pins (r10:
  -0.727 ns) and inserted 204 hold buffers (r10: 184).
- Global route (``global_route_r13.txt``): 22 overflows in the first route (r10: 17).
  repair_design at 20% margins fixed 3,850 slew and 211 capacitance violations (2,206 buffers,
  3,334 resized; r10: 651 and 135 with 1,369 buffers). Setup repair from -1.286 to -0.155 ns
  (r10: -1.308 to -0.153 ns); 10 hold buffers. Antenna repair at 30% in five rounds: 2,034
  violations at first, 10 left on the guides (r10 at 20%: none left).
- ``scripts/grt_timing.tcl`` at ss: core_clk -0.28 ns (the trajectory unit's products), ing_clk
  +0.07 ns, 246 pins over the slew limit (r10: 547), 1 SRAM dout1 pin over capacitance (r10: 13).
- A new miss: the reset ports' 2 ns bound into the synchronizers' bypass gates is -1.20 ns
  (r10: +0.04 ns). Hold repair put two dlygate4sd3 cells (1.2 ns each at ss) on ing_rst_n,
  which the tree stage's repair started on (removal at the synchronizers, whose clocks now
  arrive later). Both delay cells sit on the stem that the clear pins and the bypass gates'
  inputs share (ing_rst_n, a delay cell, the input buffer input177, a delay cell, then buf_2
  place108826 with 8 loads), so the bound's path carries the removal's delay as well. In r10 the
  same repair started at -0.727 ns and left the bound +0.10 ns at sign-off. Read from the
  path, not yet tried: the removal delay belongs on the branch to the clear pins alone.

Detailed route and sign-off of r13
----------------------------------

Detailed routing at 8 threads took 1 h 52 min and ended its 30th iteration with 7 violations
(r10: 5): 6 met1 shorts and 1 met1 spacing. Five of them sit among the four tap-matching delay
cells in front of core_clk's tap 4 at (2818 to 2822, 631 to 634) um, where r10 had its rail
short too; the nets between those cells inherit the spines' double-width rule. The other two are
in lane 3's rotator. ``signoff run -D variant=r13`` (without ``--record``, -j 4) against r10's
sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r13
   * - setup at ss
     - -0.066 ns, 7 endpoints (ing_clk)
     - -1.118 ns: the reset ports' bound at the bypass gates; ing_clk -0.170 ns on 39 FIFO row
       enables from u_ingest/clear_q; core_clk +0.077 ns
   * - recovery at ss
     - met
     - -0.514 ns, 6 clear pins, the same bound
   * - hold, every corner
     - -0.002 ns at ff
     - met, worst +0.022 ns at ff (ing_tdata[83])
   * - slew at ss
     - 2,840 pins
     - 912 pins: 157 SRAM inputs (worst 0.482 ns), 481 antenna diode pins and 275 others
       (median 0.549 ns, worst 0.796 ns)
   * - capacitance
     - 17 SRAM dout1 pins
     - none
   * - clock-pin slew at tt
     - 8 pins, 199.8 ps
     - 7 pins, 270.1 ps (u_ingest/tdata_q[1])
   * - port skew
     - 0.365 ns
     - 0.559 ns at ing_clk (u_ingest/tdata_q[1] at 5.681 ns against a mean of 5.122 ns)
   * - antenna
     - 309 nets
     - 262 nets, worst bank_data[152] at 652.58 against 400
   * - drc rules
     - 3 markers
     - none
   * - routing, lvs
     - 5 violations, 2 shorts
     - 5 shorts; lvs 2 shorts
   * - IR drop
     - 1.02%
     - 1.02% (18.35 mV), 247.9 mW

``make check-clock-tree`` on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - r10 insertion / skew (ns)
     - r13 insertion / skew (ns)
   * - core_clk, ss
     - 5.598 / 1.456
     - 5.988 / 0.623
   * - core_clk, tt
     - 3.091 / 0.779
     - 3.308 / 0.291
   * - ing_clk, ss
     - 5.165 / 0.425
     - 5.681 / 0.747
   * - ing_clk, tt
     - 2.873 / 0.228
     - 3.182 / 0.418

The SRAM clock delay cells took core_clk's skew from 1.456 to 0.623 ns at ss and under the cap
at tt. The leaf buffer for ing_clk's slow pins made that clock worse: the leaf net of tap 0 joins
the ingest port registers tdata_q[0] and tdata_q[1] at the west edge (25.8, 613) um with five
control registers 550 um east (clear_q, ovf_q, restart_ack and the restart synchronizer), and
the one clkbuf_8 at their centre (415, 805) um left the two port registers behind 400 um of wire
(270 ps at tt, 5.681 ns at ss). The same buffer adds about 0.5 ns to clear_q's clock, which
starts the ing_clk misses above. ``flow/clock_fixes.tcl`` now groups the slow pins of a net by
place (100 um) and gives each group its own buffer; on r10's tree it put three buffers on that
net, at (25.8, 613.4), (549.2, 813.3) and (577.1, 896.9) um. No run has used it yet.

The FIFO row enables end on registers clocked by ing_clk's tap 7, at the strip's east end. The
ingest FIFO is not held to the west zone (x < 700 um): its 1,536 registers lie between x = 713
and 4,443 um, median 1,671 um, so the enable crosses the strip through 10 buffers.

Reset branches: variants r14 and r15
------------------------------------

The flow's SDC (``flow/rsmp_flow.sdc``) gives the reset ports a minimum arrival only, so the
2 ns bound has no late arrival to time in the flow and hold repair cannot see it. The removal
that it repairs is set at ff: there the synchronizers' clocks arrive 0.26 ns after the mean that
the port's arrival counts from, removal takes 0.22 ns and the port's wire and buffers 0.20 ns.
At ss the same figures are 0.70, 0.70 and 0.54 ns, and the bound is timed there. Both variants
start from r13's placement and run the tree and global route again (7 threads) with
``flow/reset_branches.tcl``, called from ``flow/post_cts.tcl`` before hold repair: delay cells on
a branch of each synchronizer's own, one a round, until its removal slack reaches 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Variant
     - Branch cells
     - What hold repair did after them
     - Bound at global route (ss, func SDC)
   * - r13
     - none
     - two dlygate4sd3 on the ing_rst_n stem
     - -1.20 ns at the bypass gates, -0.64 ns at the clear pins
   * - r14
     - up to three dlygate4sd1; u_rst_sync_ing_core reached only +0.035 ns
     - one dlygate4sd3 on the ing_rst_n port net, for the 0.05 ns hold margin
     - bypass gates +0.14 ns, clear pins -0.67 ns (3.10 ns path: 1.11 ns stem cell, 1.38 ns
       branch)
   * - r15
     - up to two clkdlybuf4s50 (12 in all), then every net from port to clear pin held from
       repair
     - nothing on the reset paths (200 hold buffers elsewhere after the tree, 10 at global route)
     - met: worst +0.43 ns at u_rst_sync_cfg's clear pins

A dlygate4sd1 gives 0.11 ns at ff for 0.34 ns at ss; a clkdlybuf4s50 gives 0.30 ns for 0.76 ns,
the lowest ratio among the kit's delay cells, so the same removal at ff costs less of the bound
at ss (figures of the kit's ss_100C_1v60 and ff_n40C_1v95 tables at their second slew and load
points). In r15 the branches took 12 cells and left removal slacks of 0.21 to 0.40 ns after the
tree (placement estimate, worst of both corners). Everything else at global route matches r13:
22 overflows, core_clk -0.28 ns and ing_clk +0.07 ns in ``scripts/grt_timing.tcl``.

r15 runs with ``flow/reset_branches.tcl`` as committed in 9a17e87 and with the tap-matching and
leaf-buffer code of 2b95062: the changes of 9a17e87 to those two came after its tree was built.

Detailed route of r15
---------------------

11 threads, 1 h 43 min (``detailed_route_r15.txt``): 10 violations at the 30th iteration, 9 met1
and met2 shorts and 1 spacing. Two are the rail shorts among core_clk tap 4's matching cells again,
one a VDD short at (3443.7, 639.0) um on a net between two matching cells of ing_clk's tap 5, all
three on nets that carry the spine's double-width rule, and seven in lane 3's rotator around (2653
to 2664, 592 to 609) um, the spot of r10's and r13's other markers, beside the centre channel. 265
nets were over the antenna ratio after the pass (r13: 262). 5,850,995 um of wire, 835,890 vias.

.. image:: full-r9/routed_r15.png

Routed layout of r15 (the flow's final picture, scaled).

Sign-off of r15
---------------

``signoff run -D variant=r15 --record`` (-j 10), judged against the pending rows written from
r13's failures (``signoff_r15.txt``, ``worst_paths_r15.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - r13
     - r15
   * - the reset ports' bound (setup and recovery at ss)
     - -1.118 ns, -0.514 ns
     - met
   * - setup at ss, ing_clk
     - -0.170 ns, 39 endpoints
     - -0.247 ns, 43 endpoints, the same FIFO row enables from clear_q
   * - removal in shift mode
     - met
     - -0.415 ns at ss, -0.229 ns at tt, -0.154 ns at ff; 20 endpoints
   * - hold, capacitance, drc rules
     - met
     - met
   * - slew at ss
     - 912 pins
     - 934 pins: 156 SRAM inputs, 467 diode pins, 311 others (median 0.541 ns)
   * - clock-pin slew at tt, port skew
     - 270.1 ps, 0.559 ns
     - 276.97 ps, 0.579 ns
   * - antenna
     - 262 nets
     - 265 nets
   * - routing, lvs
     - 5 shorts; 2 lvs shorts
     - 10 router violations, 6 shorts; 5 lvs shorts

``make check-clock-tree`` on r15's sign-off extraction (``clock_tree_r15.txt``): core_clk
5.991 / 0.627 ns at ss, 3.310 / 0.295 ns at tt, 2.183 / 0.187 ns at ff (insertion / skew); ing_clk
5.706 / 0.776, 3.197 / 0.435 and 2.123 / 0.281 ns; cfg_clk 1.706 / 0.174 ns at ss. IR maps from
its voltages: ``ir_VDD_r15.png``, ``ir_VSS_r15.png`` (worst 18.34 mV on VSS, 1.02%).

The removal miss is new. With test_mode high each reset port reaches every register of its
domains through its synchronizer's bypass gate, and shift mode times removal there from the
port. In r10 and r13 the delay that hold repair put on the reset stems also lay on those paths;
``flow/reset_branches.tcl`` moved it onto the synchronizers' own branches, and the flow's SDC,
which times func with test_mode low, does not see the bypass. The worst path, core_rst_n through
the input buffer and u_rst_sync_core's two gates to u_traj/trj_ready beside the west edge, takes
0.85 ns against a clock 0.55 ns after the mean and a removal time of 0.67 ns at ss. The ports'
bound into the bypass gates leaves room for about 1 ns there, so a delay cell in front of each
bypass gate would serve both. A trial on r15's tree (``flow/reset_branches.tcl`` with such a
step, placement estimate, shift SDC) inserted 5 cells but left trj_ready's removal unchanged at
-0.39 ns, so the step was not kept; the cause was not found before this record was written.

ECO without repairs on r13: variant r16
---------------------------------------

``make eco ECO_FROM=r13 FLOW_VARIANT=r16 ECO_REPAIRS=0`` (4 threads, ECO_DRC = r13's router
report) repairs nothing. It pads and frees the cells around the router's 7 markers, takes the
tree's non-default rules off all 139 nets that carry one, routes again the nets that the
tap-matching cells drive, and runs up to three antenna rounds (``flow/eco_timing.tcl``).

- 211 nets were unrouted (FLW-0990): the marker nets, the tap nets, and those of the 256 cells
  that legalization could move. The router's pass ended at 0 violations.
- Antenna rounds, with no GRT-0183 this time:

  .. list-table::
     :header-rows: 1

     * - Round
       - Nets over the ratio before it
       - Diodes inserted
       - Router after it
     * - 1
       - 266
       - 825
       - 0 violations
     * - 2
       - 36
       - 253
       - 0 violations
     * - 3
       - 7
       - 71
       - 0 violations

- 4 nets were over the ratio after round 3.
- The stage then failed its final placement check (DPL-0033, padding check failed on 2 cells):
  an antenna round had put a diode (ANTENNA_982) beside u_lane3/u_farrow_i/y2[0], one of the
  cells that the stage pads around the router's markers, and the padding was still set. The
  database was written only after that check, so r16 has none: no sign-off run. The stage now
  clears the spot padding after its legalization and writes the routed state
  (``eco_routed.odb``) before fill and the check. The stage took 2 h 15 min at 4 threads
  beside r15's detailed route.

Variant r18: delay behind the bypass gates, leaf groups, tap nets, antenna rounds
---------------------------------------------------------------------------------

From r13's placement (its results up to ``3_place.odb`` copied), with the flow of commit 9e965a3.
Against r15 it adds:

.. list-table::
   :header-rows: 1

   * - Change
     - r15 figure that it answers
   * - one dlygate4sd3 between each synchronizer's bypass gate and its output gate
       (``rsmp_reset_branches::bypass`` in ``flow/reset_branches.tcl``); that net carries only
       the shift path
     - removal in shift mode -0.415 ns at ss, -0.154 ns at ff on 20 registers
   * - a clkbuf_8 for each 100 um group of slow clock pins on a leaf net (one at the centre before)
     - clock-pin slew 277 ps at tt on 7 pins; ing_clk port skew 0.579 ns; clear_q's clock 0.5 ns late
   * - the nets between tap-matching cells and their taps without the trunk's double-width rule
     - 3 rail shorts at core_clk tap 4's and ing_clk tap 5's matching cells
   * - up to three antenna rounds after detailed routing, with the tree's rules taken off first
       (``flow/drt_antennas.tcl``)
     - 265 nets over the antenna ratio

The bypass step was tried first on r15's routed database with sign-off's extraction and shift SDC
(not kept as a result): the worst removal in shift mode went from -0.415 to +0.43 ns at ss and
from -0.154 to +0.19 ns at ff, now at a synchronizer's own clear pin, and shift recovery kept
12 ns. The earlier trial that left the worst path unchanged had put its cells on the port's stem,
which func's bound and the synchronizers' clear pins share.

Two attempts with a 40% slew margin (20% before) did not finish their repair and were stopped:
at global route and then on placement parasitics before it, repair_design had reached about
4,000 of 116,000 nets after 25 minutes, each new repeater re-levelling a deep timing cone (seen in
a stack trace). The run went on at 20%.

Tree (8 threads, 14 minutes): taps matched to 5.940 ns (core) and 5.469 ns (ing) at ss as in r13.
The leaf of ing_clk tap 0 got three clkbuf_8, at (25.8, 613.4), (549.2, 813.3) and (577.1, 896.9)
um, for groups of 2, 1 and 4 pins. The seven synchronizers' branches got 1 or 2 delay cells each
(removal slack at their clear pins, worst corner of the placement estimate, from -0.92 to -0.34 ns
before and +0.21 to +0.40 ns after), and the seven bypass gates their delay cell.

Global route (8 threads, 63 minutes): 14 overflows on the first route (r15: 22). Repair found 3,841 slew and
212 capacitance violations on the router's parasitics, resized 3,319 cells and inserted 2,210
buffers (r15: 3,850, 211, 3,334, 2,206), then 138 setup and 14 hold buffers; antenna repair found 2,011 violations, put in 1,404 jumpers,
then diodes in five rounds (3,150, 894, 323, 163, 69), and left 11 nets on the guides. 122,285 cells
after legalization. ``scripts/grt_timing.tcl`` (ss, global router's parasitics, func SDC;
``grt_timing_r18.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - r18
     - r15, same script
   * - core_clk setup
     - -0.14 ns (u_traj/product_high_s2[31])
     - -0.28 ns
   * - ing_clk setup
     - +0.05 ns (u_ingest/u_fifo/mem_q[2][72] row enable)
     - +0.07 ns (sign-off then found -0.247 ns)
   * - cfg_clk setup
     - +14.36 ns
     - not kept in r15's excerpt
   * - reset ports' 2 ns bound
     - +0.42 ns
     - +0.43 ns
   * - hold, every group
     - +0.35 ns or more
     - not kept in r15's excerpt

Detailed route, first attempt (11 threads, from 13:46): 2 violations after the 30th iteration
(r15: 10). The first antenna round after it (``flow/drt_antennas.tcl`` of commit 9e965a3) took the
tree's rule off 79 nets, found 272 nets over the ratio, put in 903 diodes, and its router pass
ended at 10 violations with 34 nets over; it took about an hour. The second round put in 208
diodes; its router pass started at 7,076 violations and was at 1,264 after the 9th iteration
when the run stopped. Nothing after the first route was kept.

Detailed route, second attempt (10 threads, ``RSMP_DRT_ANTENNA_ROUNDS = 0``, 1 h 44 min): the
router's count was the same as the first attempt's after every iteration, down to 2 violations
after the 30th. No antenna round ran (the rounds' cost and the rules' fault, see r17 below, sent
them to the ECO stage); fill, the final database and the GDS followed.

Sign-off of r18
---------------

``signoff run signoff/rsmp.toml -D variant=r18 --record -j 6``, both modes, all three corners,
with the SRAM pin list of r15; 33 minutes; SIGNOFF FAIL (summary ``signoff_r18.txt``, worst paths
``worst_paths_r18.txt``, router ``detailed_route_r18.txt``, clock tree ``clock_tree_r18.txt``,
IR maps ``ir_VDD_r18.png`` and ``ir_VSS_r18.png``, layout ``routed_r18.png``).

.. list-table::
   :header-rows: 1

   * - Item
     - r15
     - r18
   * - removal in shift mode
     - -0.415 ns at ss, 20 endpoints
     - +0.432 ns at ss, +0.188 ns at ff
   * - clock-pin slew at tt; port skew
     - 277 ps on 7 pins; ing_clk 0.579 ns
     - met; 0.463 ns
   * - router violations; lvs shorts; drc
     - 10; 5; 2 m1.2 markers
     - 2; 2; clean
   * - setup at ss
     - ing_clk -0.247 ns (43 endpoints), core_clk +0.096 ns
     - ing_clk -0.168 ns (5 endpoints, TNS -0.584 ns), core_clk +0.118 ns
   * - recovery in func at ss
     - met
     - -0.011 ns, core_rst_n to u_rst_sync_core's two stages
   * - hold at ss, tt, ff
     - +0.153, +0.045, +0.017 ns
     - +0.160, +0.054, +0.019 ns
   * - slew at ss
     - 934 pins
     - 850 pins: 563 diode pins, 273 others (median 0.548 ns, worst 0.789 ns), 14 listed SRAM inputs over 0.5 ns
   * - capacitance
     - met
     - bank 7's dout1[4] at 28.35 fF against 27.56 fF (ss), 28.09 fF (tt)
   * - antenna nets
     - 265
     - 272, worst 3,362.22 against 400 on a core_clk leaf net
   * - IR drop, power
     - 1.02%, 247.9 mW
     - 1.02% (VSS 18.35 mV, VDD 18.10 mV), 248.0 mW

The project's checks on r18: ``make check-clock-tree`` on sign-off's extraction (table above in
the README; core 5.955 / 0.569 ns and ing 5.642 / 0.604 ns at ss), ``make check-utilization``
(46.09% starting, 24.81% final), and ``make scan-flush`` on the final netlist (all 8 chains pass,
each of the five broken netlists fails). ``make handoff`` wrote every view from r18.

The recovery miss is new. The synchronizers' branch delay cells (``flow/reset_branches.tcl``) are
sized for removal at ff, and at ss they lengthen the path from core_rst_n into u_rst_sync_core's
stages by about three times as much; the port's arrival leaves 11 ps too little there.
The second delay cell of u_rst_sync_core's branch had overshot the removal margin (+0.371 ns
against 0.15 ns in the tree step's log). ``rsmp_reset_branches::trim`` now swaps the last cell of
each branch for the weakest of its family (clkdlybuf4s50, 25, 18, 15, one footprint) that keeps the
margin. Run alone on r18's tree with the flow's SDC and placement parasitics, it took
u_rst_sync_core from 0.359 to 0.161 ns and u_rst_sync_cfg from 0.416 to 0.214 ns, each with a
clkdlybuf4s15, and left u_rst_sync_core_cfg's one cell as it was. The flow's SDC does not time the
ports' bound, so the gain at ss is not measured there; no routed run has the step yet.

ECO with repairs on r18: variant r19
------------------------------------

``make eco ECO_FROM=r18 FLOW_VARIANT=r19 ECO_REPAIRS=1`` with ``ECO_DRC`` set to r18's router
report (2 markers, 41 cells padded, 250 free to move), from r18's own extraction
(``build/flow/eco/r19/eco_timing.log``). Three attempts:

- First (flow of commit 62f4ded, 8 threads): the repair resized cells that stayed locked at their
  origin, so 146 of them overlapped neighbours and tap cells. The router left 30 violations after
  the first route and 154 after the third antenna round, around those cells; the final placement
  check then failed (DPL-0033) and no database was written. Antenna nets: 297, 30, 9, 1.
- Second: the reset branch trim (``rsmp_reset_branches::trim_all``) swapped cells after the
  placement estimate, and repair_design stopped on EST-0104 (inconsistent parasitics state).
- Third (flow of commit e2409ef, 10 threads, 01:25 to 03:31): the trim runs on the extraction
  before the estimate, resized cells are free to move in the legalization, and the placement is
  checked before routing.

.. list-table:: Third attempt
   :header-rows: 1

   * - Step
     - Figure
   * - before the ECO (r18's extraction, flow SDC)
     - setup -0.166 ns (TNS -0.575 ns), hold +0.051 ns
   * - reset branch trim at a 0.15 ns removal margin
     - 5 of 7 last delay cells swapped to clkdlybuf4s15_1; u_rst_sync_core 0.402 to 0.213 ns
   * - repair_design at 20% slew and capacitance margins
     - 594 slew and 8 capacitance violations found; 292 cells resized, 277 buffers in 321 nets
   * - setup and hold repair
     - no setup or hold violation left to repair
   * - legalization
     - 297 resized cells free to move; placement check passed
   * - after the repairs (extraction, placement estimate on changed nets)
     - setup +0.065 ns, hold +0.051 ns, 39 pins over the slew limit, none over capacitance
   * - routing of the changed nets
     - 1,720 nets changed, 1,441 routed ones unrouted; the rules taken off 79 nets for global
       routing and put back on all 79; router 0 violations
   * - antenna rounds 1 to 3 (check_antennas before each, diodes, router after)
     - 298 nets, 953 diodes, router 0; 36 nets, 194 diodes, router 0; 11 nets, 67 diodes,
       router 0; 5 nets left
   * - final placement check, fill, GDS
     - passed

The 30 router violations of the first attempt were the overlaps: with the resized cells free to
move, the same repair routed with none.

Sign-off of r19 (``signoff run signoff/rsmp.toml -D variant=r19 --record``, 10 jobs): SIGNOFF
FAIL. The ECO broke 15 of the clock trees' trunk and spine nets: each is in two pieces, open at or
near its driver (routing and lvs: 15 opens; parasitics: 15 nets with partial parasitics at every
corner; drc: 9 m3.2 spacing, 9 m3.6 and 12 m4.4a minimum-area markers, all on those nets). Every
router pass had ended at 0 violations. The timing figures below are read through those open
clock nets and do not stand for the design.

.. list-table::
   :header-rows: 1

   * - Item
     - r18
     - r19
   * - routing, lvs
     - 2 shorts
     - no short; 15 opens on trunk and spine nets
   * - drc
     - clean
     - 30 markers, all on the open trunk nets
   * - antenna nets
     - 272
     - 5 (worst net107413 on met3 at bank 1's read_data[17] register, 4,230.89 against 3,469.40)
   * - recovery in func at ss
     - -0.011 ns
     - met (the trimmed branch cells)
   * - setup at ss
     - -0.168 ns (ing_clk)
     - -1.758 ns, 36 endpoints, on the open clock nets (u_xbar/lane_theta[93] to u_lane2's CORDIC)
   * - output setup at ss; hold at ff
     - met; +0.019 ns
     - -1.345 ns (egr_tdata[24]); -0.034 ns, 12 endpoints
   * - slew at ss
     - 850 pins
     - 693 pins, worst 4.583 ns at place103308/A
   * - capacitance
     - bank 7's dout1[4] 28.35 fF
     - the same pin, 28.35 fF
   * - placed cells; power; IR
     - 122,477; 248.0 mW; 1.02%
     - 123,968; 248.9 mW; 1.03%

The 15 nets are listed in ``full-r9/r19_split_nets.txt``, written by ``scripts/spef_split_nets.py``
from sign-off's ss extraction (r18's: 0 nets split). The same symptom ended the ECO on r15
(r17), which kept the rules off through routing; r19 put them back before each router pass. What
both runs share is that every net with a tree rule loses it for the incremental global routes and
gets it back afterwards; every trunk net of r19 has a wire different from r18's, so the router
rebuilt them all, and 15 came out split. The chain-flush test passes on r19's final netlist.

Reroute of the split nets: variant r20
--------------------------------------

``make eco-reroute ECO_FROM=r19 FLOW_VARIANT=r20 ECO_NETS=runs/full-r9/r19_split_nets.txt``,
8 threads (``flow/eco_reroute.tcl`` of commit 924d5eb): the 15 nets lost all their wires and were
routed again, with every net's rule left on. Global route took the rules (no GRT-0183); the
router ended at 0 violations; check_antennas found 9 nets over.

Sign-off of r20 was stopped after its parasitics, slack and electrical groups, since they
answered the question. ``scripts/spef_split_nets.py`` on its ss extraction: 17 nets split, none of
them among the 15 rerouted ones, and all 17 whole in r19. The trunk's rule has 32 nets: the 15 that
the router routed from scratch came out whole, and the 17 that it found already routed came out
split. So a router pass on a routed database breaks the trunk nets that it does not route
itself; taking the rules off and on again is not the cause. The other figures of r20 (from the
groups that ran): antenna 9 nets (4 of them trunk nets, worst ing_gclk_trunk2_net at 643.19
against 400 on met3); output setup -1.039 ns and hold at ff -0.005 ns, 1 endpoint, both read
through the split clock nets.

Every trunk net routed again whole: variant r21
-----------------------------------------------

``make eco-reroute ECO_FROM=r20 FLOW_VARIANT=r21 ECO_NETS=runs/full-r9/r19_split_nets.txt``,
14 threads (commit e40cd9a's ``flow/eco_reroute.tcl``, which adds every net of the trunk's rule):
33 nets lost their wires and were routed again with the rules on; router 0 violations;
check_antennas 11 nets (``full-r9/reroute_r21.txt``).

Sign-off of r21 (``signoff run signoff/rsmp.toml -D variant=r21 --record``, 14 jobs, 04:47 to
05:30): SIGNOFF FAIL. ``scripts/spef_split_nets.py`` on its ss extraction: 0 nets split.
Excerpts: ``full-r9/signoff_r21.txt``, ``worst_paths_r21.txt``, ``clock_tree_r21.txt``,
``routed_r21.png``, ``ir_VDD_r21.png``, ``ir_VSS_r21.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - r18
     - r21
   * - routing, lvs, drc, parasitics
     - 2 shorts (router and lvs); drc clean
     - all clean (the failures that sign-off printed were pending rows with nothing under them)
   * - setup at ss
     - core +0.118 ns, ing -0.168 ns (5 endpoints)
     - core -1.484 ns (38 endpoints), ing met
   * - worst setup path
     - u_xbar/lane_theta[93] to u_lane2's CORDIC
     - the same path; wire114760, a buf_16 of the ECO's repair (r19), drives 0.231 pF in 1.614 ns
   * - output setup at ss
     - +0.661 ns
     - -1.200 ns on egr_tdata[24]
   * - hold at ff
     - +0.019 ns
     - -0.006 ns, ing_tdata[92] to u_ingest/tdata_q[92]
   * - recovery in func at ss; removal in shift at ss
     - -0.011 ns; +0.432 ns
     - +0.482 ns; +0.318 ns
   * - port skew (worst clock)
     - 0.463 ns
     - 0.468 ns (ing_clk 0.441 ns at ss)
   * - antenna nets
     - 272
     - 11 (6 trunk nets routed again after the last round, 5 left by r19's rounds)
   * - slew at ss, tt, ff
     - 850, 10, -
     - 693, 226, 223 (worst 4.58 ns at ss on a net that r19's repair split)
   * - capacitance
     - bank 7's dout1[4] 28.35 fF
     - the same
   * - placed cells; cell area; power; IR
     - 122,477; 983,502 um2; 248.0 mW; 1.02%
     - 123,968; 992,564 um2; 249.5 mW; 1.03%

Project checks on r21: clock tree at ss (sign-off's extraction) core 6.047 / 0.570 ns, ing 5.720 /
0.616 ns, cfg 1.717 / 0.181 ns; at tt ing 3.198 ns over its 3.0 ns cap, the rest within; final
utilization 25.04%; the chain flush passes all 8 chains on the final netlist and fails on each
of the five broken ones. Hand-off views written from r21 (``make handoff FLOW_VARIANT=r21``).

The repairs of r19 judged the nets they made on placement estimates, and some of the new long
nets came out slower once routed (wire114760, wire114851).

ECO with repairs on r21: variant r22
------------------------------------

``make eco ECO_FROM=r21 FLOW_VARIANT=r22 ECO_REPAIRS=1 ECO_THREADS=8``, on r21's own extraction,
with every trunk net routed again whole before the router's pass (commit d328b42).

First attempt, three antenna rounds (``ECO_ANTENNA_ROUNDS`` at its default of 3): the route of the
343 changed nets (33 trunk nets among them) ended at 0 violations after 30 minutes, and
check_antennas found 13 nets. Round 1 put in 117 diodes and unrouted 24 trunk nets; its router
pass stood at 52 violations from its 5th to its 7th pass (40 minutes) when the run was stopped
with the machine's other runs. Second attempt, the same command with ``ECO_ANTENNA_ROUNDS=0`` (commit
0d7627d): the same route, 0 violations, 13 antenna nets; fill and the placement check pass.

.. list-table:: The ECO's own figures, on r21's extraction (changed nets on placement estimates)
   :header-rows: 1

   * - Figure
     - before
     - after the repairs
   * - worst setup slack (slow corner)
     - -1.472 ns
     - +0.062 ns
   * - worst hold slack (fast corner)
     - -0.001 ns
     - +0.047 ns
   * - pins over the slew limit; over the capacitance limit
     - -
     - 69; 0

Sign-off of r22 (``signoff run signoff/rsmp.toml -D variant=r22``, 12 jobs, not recorded): SIGNOFF
OPEN, 27 checks pass; open: antenna, slack, electrical. Every other check passes: routing, drc,
lvs and parasitics among them. ``scripts/spef_split_nets.py`` on its ss extraction: 0 of 117,753
nets split, so the trunk nets came out whole from an ECO's own route for the first time
(``full-r9/r22_split_nets.txt``). Excerpts: ``full-r9/signoff_r22.txt``, ``worst_paths_r22.txt``,
``clock_tree_r22.txt``, ``routed_r22.png``, ``ir_VDD_r22.png``, ``ir_VSS_r22.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - r21 (recorded)
     - r22
   * - setup at ss
     - core -1.484 ns (38 endpoints)
     - core -1.699 ns (120 endpoints, 66.5 ns in all)
   * - worst setup path
     - u_xbar/lane_theta[93] to u_lane2's CORDIC, through wire114760
     - u_ingest/u_fifo/rd_bin_q[1] to u_history/write_data_q[10], through wire114947, a buf_12
       of this ECO's repair driving 646 fF at 1.03 ns of slew
   * - output setup at ss
     - -1.200 ns, egr_tdata[24]
     - -1.245 ns, egr_tdata[24]
   * - hold at ff
     - -0.006 ns, ing_tdata[92]
     - -0.0035 ns, the same endpoint
   * - antenna nets
     - 11
     - 13 (4 trunk nets)
   * - slew at ss, tt, ff
     - 693, 226, 223 pins
     - 595, 292, 277 pins
   * - capacitance
     - bank 7's dout1[4] 28.35 fF
     - 4 pins at ss, worst u_lane0/u_farrow_q/wire114995 at 658 fF (at most 495.3 fF); bank 7's
       dout1[4] 28.11 fF at tt
   * - placed cells; cell area; power; IR
     - 123,968; 992,564 um2; 249.5 mW; 1.03%
     - 124,035; 994,142 um2; 249.8 mW; 1.04% (18.6 mV, VSS)

Project checks on r22: clock tree at ss core 6.071 / 0.586 ns, ing 5.701 / 0.589 ns, cfg 1.717 /
0.181 ns; at tt ing 3.187 ns over its cap; final utilization 25.08%; the chain flush passes all 8
chains on the final netlist and fails on each of the five broken ones.

r22 is not better than r21 and is not recorded; r21 stays the recorded run. The repair's own
estimate (+0.062 ns) and sign-off (-1.699 ns) lie 1.8 ns apart, as r19's did (+0.065 against
-1.484 ns). In both, the worst paths run through buffers that the repair put on long nets
(wire114760, wire114947, wire114995), judged on placement estimates and routed through the
centre channel, which global route already overflows. A repair ECO on a routed database of this
floorplan does not converge; the long nets themselves have to go (placement trial e1,
``place-e1.rst``).

Antenna rounds on r22: variant r23
----------------------------------

``make eco ECO_FROM=r22 FLOW_VARIANT=r23 ECO_REPAIRS=0 ECO_ANTENNA_ROUNDS=3 ECO_THREADS=4`` (flow of
commit 0d7627d: the router's markers written after every pass), 08:24 to 11:13. The first route
(trunk and tap nets again) ended at 0 violations after 10 passes. Each round then put in diodes,
routed every trunk net again whole and ran the router to 0 violations:

.. list-table::
   :header-rows: 1

   * - Round
     - nets over the ratio before it (the ECO's check)
     - diodes
     - trunk nets routed again
     - router passes to 0 violations (violations after the first pass)
   * - 1
     - 14
     - 118
     - 23
     - 13 (2,338)
   * - 2
     - 6
     - 62
     - 26
     - 9 (1,733)
   * - 3
     - 1
     - 28
     - 32
     - 13 (1,473)

The ECO's check after round 3: 0 nets. In r22's first attempt, round 1 was stopped at 52
violations after its 7th pass; r23's round 1 went on past the same kind of plateau (16
violations at its 10th and 11th passes) to 0 at its 13th. The markers of the plateau passes are
shorts and spacing at the trunk and spine nets in the centre channel (y = 500 to 750 um), where
the rerouted trunk meets the routed design.

Sign-off of r23 (``signoff run signoff/rsmp.toml -D variant=r23``, 6 jobs, not recorded): SIGNOFF
FAIL, 27 checks pass. The two failures are pending rows with nothing under them: antenna and hold
at ff are met. ``scripts/spef_split_nets.py`` on its ss extraction: 0 of 117,753 nets split.
Excerpts: ``full-r9/signoff_r23.txt``, ``worst_paths_r23.txt``, ``routed_r23.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - r21 (recorded)
     - r22
     - r23
   * - antenna nets
     - 11
     - 13
     - 0
   * - hold at ff
     - -0.006 ns
     - -0.0035 ns
     - +0.0044 ns (ing_tdata[92])
   * - setup at ss
     - -1.484 ns (38 endpoints)
     - -1.699 ns (120)
     - -1.696 ns (120), the same path as r22's
   * - output setup at ss
     - -1.200 ns
     - -1.245 ns
     - -1.226 ns
   * - slew at ss, tt, ff
     - 693, 226, 223
     - 595, 292, 277
     - 676, 290, 275 (the new diodes' pins on slow nets)
   * - capacitance at ss
     - 1 pin
     - 4 pins
     - 3 pins, worst wire114995 at 658.5 fF
   * - routing, drc, lvs, parasitics
     - clean
     - clean
     - clean
   * - port skew at ss (worst clock)
     - 0.468 ns
     - see ``signoff_r22.txt``
     - 0.411 ns (ing_clk)
   * - cell area; power; IR
     - 992,564 um2; 249.5 mW; 1.03%
     - 994,142 um2; 249.8 mW; 1.04%
     - 994,660 um2; 249.9 mW; 1.04%

The antenna rounds work on a routed database with the trunk routed again whole in each round.
r23 keeps r22's timing misses, so r21 stays the recorded run; the next full run starts from a new
placement (``place-e1.rst``).

Why the repair ECOs diverged: detoured routes (r22)
---------------------------------------------------

Read on r22's routed database (commit a039ed9). For five of the repair's buffers, the net that each
drives was estimated from placement (``estimate_parasitics -placement`` with the platform's
layer RC, as the ECO does) and then read from sign-off's ss extraction:

.. list-table:: Wire capacitance of buffer nets of r22's repair, placement estimate against
   sign-off's extraction at ss
   :header-rows: 1

   * - Driver
     - Pins' extent (x, y in um)
     - Routed extent (x, y in um)
     - Estimate
     - Extraction
   * - wire114995 (buf_6), u_lane0/u_farrow_q
     - 2573 to 2825, 534 to 559
     - 2151 to 2891, 39 to 670
     - 0.049 pF
     - 0.649 pF
   * - wire114996 (buf_6)
     - 2599 to 2776, 529 to 559
     - 2143 to 2909, 529 to 1209
     - 0.038 pF
     - 0.625 pF
   * - wire114947 (buf_12)
     - 2442 to 3106, 594 to 605
     - 2148 to 3104, 50 to 711
     - 0.117 pF
     - 0.630 pF
   * - wire114851 (buf_16)
     - 1714 to 2350, 589 to 725
     - 590 to 2350, 495 to 1228
     - 0.133 pF
     - 0.824 pF

The estimates are right for the pins; the routes are not. The incremental global route sent these
nets out of the centre channel, down or up a gap between SRAMs, along a long edge's channel and
back: 3 to 13 times their estimate. ``scripts/net_detours.tcl`` (the routed wire's extent against
the pins', as half-perimeters) counts 81 nets more than 200 um beyond their pins in r22, worst
1,720 um, against 16 in r18 (the flow's own route), worst 234 um (``full-r9/net_detours_r22.txt``,
``net_detours_r18.txt``). By the global router's guides, 31 of r22's nets lie more than 400 um
beyond their pins and none of r18's.

The ECO stage now reads the guides of its changed nets after the incremental global route and
stops before the detailed route when more than ``ECO_DETOUR_LIMIT`` (10) reach 400 um beyond
their pins (FLW-0909; ``flow/route_detours.tcl``). The stop's lines, taken as written from the
stage and run on r22's routed database with every one of its 118,073 nets counted as changed:
FLW-0908 31 nets, then FLW-0909, and the database written as ``eco_detours.odb``. The same
procedure counts none on r18's database. ``ECO_REPAIRS=2`` repairs by sizing alone:
the drivers of nets over the slew target get the next drive of their own cell family, setup
repair runs without buffering or cloning, and hold buffers are the only new cells
(``flow/eco_sizing.tcl``). On e2's placed database, on the placement estimate, its slew step
took the pins over the limit from 182 to 70 in three rounds (381 cells resized).

The sizing-only mode on r23's routed database, repairs only (``make eco-plan ECO_FROM=r23
FLOW_VARIANT=p1 ECO_REPAIRS=2 ECO_THREADS=3``, on the stage's own extraction of r23). Two faults
showed on the way and are fixed in the stage: the slew step's cell swaps, run after the placement
estimate, stopped the next repair on EST-0104, so the step now runs on the extraction alone, as
the reset trim does; and repair_timing's sizing moved the origin of a locked cell (ODB-0359), so
the locked cells are freed for it and those it left alone are locked again. Third attempt:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own timer)
     - before
     - after the repairs
   * - worst setup slack, slow corner
     - -1.679 ns
     - -0.788 ns
   * - setup TNS, slow corner
     - -64.888 ns
     - -8.105 ns
   * - worst hold slack, fast corner
     - +0.051 ns
     - +0.051 ns
   * - cells resized for slew; resized or moved by the setup repair
     - -
     - 230; 456
   * - pins over the slew limit; over the capacitance limit
     - -
     - 593; 0

No net is added but the hold repair's, so these figures rest on the extraction of every net but
those of the resized cells' pins. No routed run has the mode yet (``full-r9/eco_plan_p1.txt``).

Sizing-only ECO on r23 with boxed guides: variant r24
-----------------------------------------------------

``make eco ECO_FROM=r23 FLOW_VARIANT=r24 ECO_REPAIRS=2 ECO_THREADS=3 ECO_ANTENNA_ROUNDS=1
ECO_DETOUR_GUIDES=box`` (flow of commit 817a084). Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Result
   * - 1
     - ``ECO_REPAIRS=2``, 4 threads
     - repairs as in the plan p1 (-1.679 to -0.788 ns); 1,034 nets changed, 545 of them routed
       ones unrouted; stopped at FLW-0909: 35 changed nets with guides more than 400 um beyond
       their pins
   * - 2
     - the same with every layer adjustment at 0 for the incremental route
       (``ECO_LAYER_ADJUSTMENT=0``, FLW-0919)
     - stopped at FLW-0909 on 34 nets: free tracks in the global router's model are not the cause
   * - 3
     - ``ECO_DETOUR_GUIDES=box``: each detoured net's guides replaced with one box per layer
       round its pins, one gcell wider (``rsmp_detours::box_guides``, FLW-0920)
     - 35 nets boxed, none left over 400 um (FLW-0923); routed

Most of the detoured nets are the nets of r22's own repair buffers, which r23 carried already
routed round the SRAM rows; a net that only had its driver resized was sent the same way again.
net76303, for one, has its two pins at the same height, 173 um apart; its guides reached 230 um
north, into the gap between banks. Read on the stopped database of the first attempt.

The router's violations after each pass of the ECO's route went 12,919, 3,751, 1,791 (pass 3),
881 (9), 273 (14), 68 (22) and 22 at its last pass: all 22 at x = 2,600 to 2,700 um, y = 500 to
700 um, among lane 3's rotator nets, where the boxed nets of u_lane0/u_farrow_q run (pins at
x = 2,572 to 2,822 um, y = 528 to 558 um). The antenna round found 23 violations, put in 45
diodes, unrouted the 31 trunk nets, and its passes went from 2,970 to 23. Its incremental global
route sent some nets round the SRAM rows again: ``scripts/net_detours.tcl`` on r24's route counts
31 nets more than 200 um beyond their pins (r22: 81, r18: 16), 10 of them more than 400 um, worst
net107983 at 1,147 um.

Sign-off, ``signoff run -D variant=r24 --record`` (both modes, all corners):

.. list-table::
   :header-rows: 1

   * - Item
     - r21 (recorded before)
     - r24
   * - core_clk setup at ss
     - -1.484 ns, 38 endpoints
     - -0.279 ns, 6 endpoints, -0.858 ns in all
   * - output setup at ss
     - -1.200 ns on egr_tdata[24]
     - met, +0.002 ns on egr_tdata[29]
   * - hold at ff
     - -0.006 ns on ing_tdata[92]
     - met, +0.0038 ns on the same endpoint
   * - antenna nets
     - 11
     - 2 (ing_gclk_spine_w_net, net113950)
   * - slew pins over at ss, tt, ff
     - 693, 226, 223
     - 445, 30, 18 (worst 2.213 ns at ss, on net107983)
   * - capacitance
     - bank 7's dout1[4], 28.35 fF
     - the same pin, 28.5 fF
   * - routing and LVS shorts
     - none
     - 1: VSS to u_lane3/u_rotator/net101385 on met1 at (2,657.65, 614.72) um

The worst setup path runs from u_xbar/lane_theta[93] into u_lane2's CORDIC through wire114760,
the buf_16 of r19's repair, now 0.223 pF in 1.358 ns at ss; its launch register hangs on the west
spine's tap 3 and the capture register on the east spine's tap 6. An ECO without repairs on r24
(variant r25: ``make eco ECO_FROM=r24 ECO_REPAIRS=0 ECO_DRC=<r24's last router report>
ECO_DETOUR_GUIDES=box ECO_ANTENNA_ROUNDS=1``, 4 threads) spread the cells round the 23 markers and
routed their nets again; 7 of its changed nets were boxed. Its route was at 8 markers after its
passes so far when it was stopped, with no antenna round run, to free memory for two sign-off
runs: an earlier sign-off run of r24 had been killed by the kernel for lack of memory. It has no
figure.

ECO without repairs on r15: variant r17
---------------------------------------

``make eco ECO_FROM=r15 FLOW_VARIANT=r17 ECO_REPAIRS=0 ECO_THREADS=4`` (ECO_DRC = r15's router
report), beside r18's tree, global route and detailed route; 2 h 57 min to the routed database
(11:40 to 14:37), GDS at 14:42. Log: FLW-0992 10 router markers, 59 cells padded, 421 free to
move; FLW-0989 the non-default rule taken off 139 nets; FLW-0990 252 nets changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Router violations after it
     - Nets over the antenna ratio after it (check_antennas)
     - Diodes inserted
   * - first route of the changed nets
     - 0
     - 268
     - -
   * - antenna round 1
     - 0
     - 46
     - 868
   * - antenna round 2
     - 0
     - 13
     - 211
   * - antenna round 3
     - 0
     - 7
     - 77

Both fixes of the stage held on r15: the spot padding was cleared and the database written.

Sign-off of r17 (``signoff run -D variant=r17 -j 4``, both modes, all corners; summary in
``runs/full-r9/signoff_r17.txt``) ended SIGNOFF FAIL. Against r15:

.. list-table::
   :header-rows: 1

   * - Item
     - r15
     - r17
   * - router shorts, lvs shorts, drc m1.2
     - 6, 5, 2 markers
     - none
   * - nets over the antenna ratio
     - 265
     - 7 (worst 872.71 against 400)
   * - nets open (routing and lvs)
     - none
     - 12, all of them trunk and spine nets of the clock tree
   * - met3 and met4 minimum area (drc m3.6, m4.4a)
     - none
     - 4 and 4, on the same nets
   * - slew at ss
     - 934 pins over
     - 985 pins over, worst 2.522 ns on u_lane3/u_rotator/_11380_/A
   * - hold at tt and ff
     - met
     - -0.094 ns at worst (4 endpoints at ff, ing_clk's stop controller)
   * - removal in shift mode at ss
     - -0.415 ns
     - -0.341 ns (r17 has no bypass delay cells)

The opens are the stage's own fault. It took the tree's non-default rule off 139 nets before the
router ran, and kept the routed wires of those it did not route again. The router then treated
the trunk's double-width wires as a default net's: each open lies between a trunk or spine
buffer's output on li1 and the next buffer, and the minimum-area markers sit at the same spots.
With those nets unextracted (sign-off's parasitics check: 12 nets without parasitics), the hold
and slew figures of ing_clk's gated branch are not meaningful. The flow now takes the rules off
only for the incremental global routes and puts them back before the router runs (``rsmp_ndr`` in
``flow/grt_setup.tcl``, used by the ECO stage and ``flow/drt_antennas.tcl``); on r15's database the
procedures took the rule off 139 nets and put it back on 138 of them when told to leave one off.
The r17 figures did not go into ``runs/signoff.csv``.
