Runs
====

One row per flow run that decided something. Slack is the worst setup slack at ss_100C_1v60 in ns;
TNS in ns; hold at ff_n40C_1v95 in ns; overflow is the global route's total; area is the
synthesized cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Area (um2)
   * - trial-map
     - COEF_W 12, platform adder map
     - detailed placement
     - -7.67
     - -2,867
     - not run
     - not run
     - not run
     - 67,362
     - 628,373
   * - place-base
     - RTL between fa4885c and 15cecb3, e77858d flow, COEF_W 10
     - detailed placement, trial global route
     - -0.15
     - -0.15
     - not run
     - 0
     - not run
     - 90,643
     - 602,889

   * - cts-stock
     - place-base database, the flow's default tree (exploration)
     - clock tree
     - -4.10 (egr_tvalid output)
     - not read
     - not run
     - not run
     - not run
     - 90,643
     - 602,889

   * - place-ci
     - eb1cd3b (RTL and flow as at 37ffd11), ``make ci`` in a clean clone
     - detailed placement
     - -0.06
     - -0.06
     - not run
     - not run
     - not run
     - 90,651
     - 599,186

   * - place-ci2
     - 23da77b, ``make ci`` in a clean clone
     - detailed placement
     - -0.43
     - -0.91
     - not run
     - not run
     - not run
     - 90,643
     - not read

   * - full-r3
     - RTL 3c74e4e; placement by a96616b's flow (variant r2), tree and routing by 194413b's (r3)
     - global route (stopped: GRT-0232 after antenna repair)
     - -0.071 after the tree (flow estimate)
     - -0.1
     - +0.051 after the tree (flow estimate)
     - 743
     - not run
     - 90,308
     - 599,743

   * - full-r5 (r5)
     - RTL 3c74e4e, synthesis of full-r3; port 0 channels blocked (soft), flow of 4e0bb84 but placement keeping the first timing round's buffers
     - detailed route iteration 14 (stopped: 2,154 violations in the crossbar)
     - -0.751 after the tree (flow estimate)
     - -16.1
     - +0.052 after the tree (flow estimate)
     - 51
     - 2,154 (stopped)
     - 90,308
     - 599,743

   * - full-r5 (r6)
     - as r5, with GPL_KEEP_OVERFLOW 0.3 (flow of 4e0bb84)
     - detailed route (0 violations after the first pass), antenna rounds
     - -0.167 after the tree (flow estimate)
     - -1.5
     - +0.051 after the tree (flow estimate)
     - 29
     - 0 after the first pass
     - 90,308
     - 599,743

   * - full-r7 (r8)
     - RTL 3c74e4e, r6's tree; antenna repair at global route (flow of f29239b, settings of eaf6074)
     - GDS; full sign-off run
     - -1.152 (sign-off, extracted)
     - -85.7
     - -0.201 (sign-off)
     - 29
     - 0 (both passes); 18 antenna nets
     - 90,308
     - 599,743

   * - full-r8 (r10)
     - RTL 3c74e4e, r6's placement; trunk, tap matching, ingest registers at their pins, repair at global route (flow of 355e715; detailed routing settings of 8c55102)
     - GDS; full sign-off run (fourth detailed-routing attempt; two lost on GRT-0183 in the antenna round after the pass, one ended unfinished)
     - -0.066 (sign-off, extracted); -0.153 after repair at global route (flow estimate)
     - -0.13
     - -0.002 (sign-off, ff)
     - 17
     - 5 at the 30th iteration; 309 antenna nets
     - 90,308
     - 599,743
     - 90,308
     - 599,743

   * - full-r9 (r13)
     - r10's placement; clock-leaf buffers and SRAM clock delay cells after the tree, repair at global route with 20% margins, antenna margin 30%, trunk runs of 1 mm and spines of 800 um (flow of 2b95062)
     - GDS and sign-off (no record)
     - -1.118 (sign-off, extracted): the reset ports' bound; ing_clk -0.170, core_clk +0.077
     - -6.1
     - +0.022 (sign-off, ff)
     - 22
     - 7 at the 30th iteration; 262 antenna nets
     - 90,308
     - 599,743

   * - full-r9 (r14)
     - r13's placement; reset synchronizer branches of dlygate4sd1 after the tree
     - global route
     - -0.155 after repair at global route (flow estimate); reset-port bound -0.67
     - -1.6
     - +0.052 after repair at global route (flow estimate)
     - 22
     - not run
     - 90,308
     - 599,743

   * - full-r9 (r15)
     - r13's placement; reset synchronizer branches of clkdlybuf4s50, held from repair (``flow/reset_branches.tcl`` of 9a17e87, the rest as 2b95062)
     - global route; detailed route and sign-off (see ``full-r9.rst``)
     - -0.155 after repair at global route (flow estimate); reset-port bound +0.43
     - -1.6
     - +0.052 after repair at global route (flow estimate)
     - 22
     - see ``full-r9.rst``
     - 90,308
     - 599,743

   * - clock-c2
     - the rebuilt f1's placement; trunk matching to the latest tap of either branch (``clock-c2/trunk_match_both.patch``), foreign-input step on
     - global route; ing_clk branch means 5.247 / 5.261 ns at the tree step (f1: 4.785 / 5.261), 16 overflows (``clock-c2.rst``)
     - -0.004 after repair at global route (flow estimate)
     - -0.0
     - +0.053 after repair at global route (flow estimate)
     - 16
     - not run
     - 90,307
     - 600,062

   * - clock-c1
     - r18's placement; clusters of 30 registers within 150 um below each tap, SRAM clock pins off the taps during the tree (``RSMP_CTS_CLUSTER_SIZE``, ``RSMP_CTS_CLUSTER_UM``, ``RSMP_SRAM_CLOCK_LATE``)
     - clock tree; core_clk insertion 7.273 ns at ss (r18 at the same step: 6.328 ns), not carried on (``clock-c1.rst``)
     - not read
     - not read
     - not run
     - not run
     - not run
     - 90,308
     - 599,743

   * - full-r13 (f7)
     - ECO on f6: borrow 26 of the segment length decrement rebuilt from borrow 14 and an OR of twelve bits (``eco/f6_fixes.tcl``, commit 397ede2)
     - GDS and sign-off: SIGNOFF FAIL on stale rows of f4 in ``signoff/pending``; recorded again with f7's rows, verdict not kept (``full-r13.rst``)
     - +0.167 (sign-off, extracted)
     - 0
     - +0.0313 (sign-off, ff)
     - not run (incremental)
     - router 0; routing, drc, lvs, equiv clean; 0 antenna nets; 115 slew pins at ss
     - 90,307
     - 600,062

   * - full-r13 (f6)
     - ECO on f5 (``eco/f5_fixes.tcl``, commit e064ca5)
     - GDS and sign-off (not recorded): FAIL on setup
     - -0.254 (sign-off, extracted)
     - -2.445
     - +0.0319 (sign-off, ff)
     - not run (incremental)
     - router 0; 0 antenna nets; 122 slew pins at ss
     - 90,307
     - 600,062

   * - full-r13 (f5)
     - ECO on f4: tap delay cells, bank net splits, borrow chain sizing (``eco/f4_fixes.tcl``, commit e154e95)
     - GDS and sign-off (not recorded): FAIL on setup
     - -0.257 (sign-off, extracted)
     - -2.655
     - +0.0259 (sign-off, ff)
     - not run (incremental)
     - router 0; 0 antenna nets; 134 slew pins at ss
     - 90,307
     - 600,062

   * - full-r13 (f4)
     - ECO on f3, the test_mode port buffer moved 40 um (``eco/f3_fixes.tcl``, commit d3a96ad)
     - GDS and sign-off (recorded; ``full-r13.rst``): SIGNOFF OPEN
     - -0.818 (sign-off, extracted)
     - -11.82
     - +0.0295 (sign-off, ff)
     - not run (incremental)
     - router 0; routing, drc, lvs clean; 0 antenna nets; 302 slew pins at ss
     - 90,307
     - 600,062

   * - full-r13 (f3)
     - ECO without repairs on f2 (``eco/f2_fixes.tcl``, commit 43f854c)
     - GDS and sign-off (not recorded): FAIL on test_mode open
     - -0.822 (sign-off, extracted)
     - -11.93
     - +0.0283 (sign-off, ff)
     - not run (incremental)
     - router 0; test_mode open; 0 antenna nets
     - 90,307
     - 600,062

   * - full-r13 (f2)
     - sizing-only ECO on f1 with ``eco/f1_fixes.tcl`` (commit 9be326f)
     - GDS and sign-off (recorded, then replaced by f4): FAIL
     - -0.819 (sign-off, extracted); -0.121 after the ECO's repairs (its own estimate)
     - -11.85
     - met at ff; func recovery -0.864
     - not run (incremental)
     - router 0; test_mode open; 1 antenna net
     - 90,307
     - 600,062

   * - full-r13 (f1)
     - RTL of a40f9fd, the flow's defaults of that commit, three antenna rounds after the route
     - GDS and sign-off (recorded, then replaced by f4): SIGNOFF OPEN
     - -0.809 (sign-off, extracted); -0.156 at global route
     - -14.54
     - met in func; shift hold -0.548 (ss)
     - 22
     - router 7 at pass 30; routing, drc, lvs clean; 6 antenna nets
     - 90,307
     - 600,062

   * - full-r12 (e8)
     - trial e8 routed by the flow's own stages without antenna rounds, 8 threads (flow of 135e2d0 with ``RSMP_XBAR_PAD=1`` up to the tree)
     - GDS and sign-off (recorded; ``full-r12.rst``)
     - -0.168 (sign-off, extracted)
     - -0.673
     - +0.0315 (sign-off, ff)
     - 13
     - router 0 at pass 21; routing, drc, lvs clean; 211 antenna nets
     - 90,308
     - 599,743

   * - full-r9 (r24)
     - r23 with the sizing-only ECO, its detoured nets routed within boxes round their pins, one antenna round (``make eco ECO_REPAIRS=2 ECO_DETOUR_GUIDES=box``, commit 817a084)
     - GDS and sign-off (recorded at commit b3a65d5, then replaced by e8; ``full-r9.rst``)
     - -0.279 (sign-off, extracted); -0.788 after the ECO's repairs (its own estimate)
     - -0.858
     - +0.0038 (sign-off, ff)
     - not run (incremental)
     - 1 short (routing and LVS); 2 antenna nets
     - 90,308
     - 599,743

   * - place-e8
     - e7 with the crossbar's gather and select registers held at the east zone's edge through global placement (``RSMP_XBAR_GATHER=1``, commit 135e2d0)
     - global route; routed as run full-r12 (``place-e8.rst``)
     - +0.50 after placement (ideal clocks); +0.090 after the tree's repair; -0.149 after the global route's repair (flow estimates)
     - not measured
     - +0.051 after the global route's repair (flow estimate)
     - 13
     - not run
     - 90,308
     - 599,743

   * - full-r11 (e7)
     - e2's global placement with the placement setup repair and the crossbar padded (``RSMP_PLACE_REPAIR=1``, ``RSMP_XBAR_PAD=1``), routed by the flow's stages without antenna rounds, 12 threads
     - GDS; sign-off stopped (``full-r11.rst``)
     - -0.06 after placement (ideal clocks); -0.057 after the global route's repair (flow estimate)
     - not measured
     - +0.051 after the global route's repair (flow estimate)
     - 15
     - router: 279 markers after the first route, all in the crossbar
     - 90,308
     - 599,743

   * - place-e6
     - e2's global placement with the placement setup repair (``RSMP_PLACE_REPAIR=1``, commit 9f89415)
     - detailed placement (``place-e6.rst``)
     - -0.05 after placement (ideal clocks)
     - -0.05
     - not run
     - not run
     - not run
     - 90,308
     - 599,743

   * - place-e5
     - e2's resized placement legalized with the crossbar's cells padded by one site (``RSMP_XBAR_PAD=1``, commit bb875f3)
     - global route, not routed (superseded by e7 and e8)
     - -0.76 after placement (ideal clocks); -0.044 after the global route's repair (flow estimate)
     - not measured
     - +0.051 after the global route's repair (flow estimate)
     - 20
     - not run
     - 90,308
     - 599,743

   * - full-r10 (e2)
     - placement trial e2 routed by the flow's own stages (flow of ef4a314, ``RSMP_TRAJ_OUTPUTS=1``), 12 threads
     - detailed route and the first of three antenna rounds; rounds 2 and 3 stopped; e4 (the route without the rounds) stopped in its first passes for the runs of e7 (``full-r10.rst``)
     - not measured after routing
     - not measured
     - not measured
     - 23
     - router: 216 markers after the first route, 508 after antenna round 1, all in the crossbar
     - 90,308
     - 599,743

   * - place-e2
     - e1 with the trajectory unit's lane outputs held in the west zone (flow of ef4a314, ``RSMP_TRAJ_OUTPUTS=1``)
     - global route; detailed route started (``place-e1.rst``)
     - -0.70 after placement (ideal clocks); +0.008 after the tree's repair; -0.20 at global route (flow estimates)
     - -2.9 after placement; -0.2 at the end of global route's repair
     - +0.050 after global route's repair (flow estimate)
     - 23
     - not run
     - 90,308
     - 599,743

   * - full-r9 (r23)
     - r22 with three antenna rounds, the trunk routed again whole in each (``make eco ECO_REPAIRS=0``, commit 0d7627d)
     - GDS and sign-off (no record; ``full-r9.rst``)
     - -1.696 (sign-off, extracted)
     - -65.8
     - +0.0044 (sign-off, ff)
     - not run (incremental)
     - 0; 0 antenna nets
     - 90,308
     - 599,743

   * - place-e1
     - r13's floorplan; output registers beside their pins with the rows ordered across and along (flow of 9ca9252)
     - global route (``place-e1.rst``)
     - -2.58 after placement (ideal clocks); -1.461 after the tree's repair (flow estimate)
     - -20.2 after placement; -10.2 after the tree's repair
     - +0.050 after the tree's repair (flow estimate)
     - see ``place-e1.rst``
     - not run
     - 90,308
     - 599,743

   * - full-r9 (r22)
     - r21 with the ECO's repairs on its own extraction, trunk nets routed again whole, no antenna rounds (``make eco``, commits d328b42 and 0d7627d)
     - GDS and sign-off (no record; ``full-r9.rst``)
     - -1.699 (sign-off, extracted); +0.062 after the ECO's repairs (its own estimate)
     - -66.5
     - -0.0035 (sign-off, ff)
     - not run (incremental)
     - 0; 13 antenna nets
     - 90,308
     - 599,743

   * - full-r9 (r21)
     - r18 with the repair ECO (r19, commit e2409ef) and every trunk net routed again (commit e40cd9a)
     - GDS and sign-off (recorded)
     - -1.484 (sign-off, extracted)
     - -22.1
     - -0.006 (sign-off, ff)
     - 14 (r18's first route)
     - 0; 11 antenna nets
     - 90,308
     - 599,743

   * - place-b3
     - r13's floorplan; ``RSMP_SRAM_DRIVERS = 2``: a buf_16 fixed beside each SRAM input, registers left to the placer
     - detailed placement (tree and global route started)
     - -1.03 (placement estimate, ideal clocks; u_traj to bank 7's read_enable)
     - not read
     - not run
     - not run
     - not run
     - 90,308
     - 599,743

   * - place-b2
     - r13's floorplan; SRAM drivers on, and the ingest FIFO in a placement region of the west zone (``flow/ingest_zone.tcl``), two region sizes
     - failed: detailed placement (528 cells without a legal site), then global placement divergence (GPL-0307)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 90,308
     - 599,743

   * - full-r9 (r18)
     - r13's placement; flow of 9e965a3 to global route (delay cell behind each reset bypass gate, clock-leaf buffers by 100 um group, tap nets without the trunk rule), detailed route again with no antenna round (flow of 62f4ded, 10 threads)
     - GDS and sign-off (recorded): SIGNOFF FAIL; drc clean, 2 router and lvs shorts, 272 antenna nets, 850 slew pins at ss
     - -0.168 (ing_clk, FIFO row enables); core_clk +0.118; recovery -0.011 at u_rst_sync_core
     - -0.584
     - +0.019
     - 14 (first route)
     - 0 (sign-off drc); router 2
     - 90,308
     - 599,743

   * - full-r9 (r17)
     - ECO on r15's routed database without repairs (``make eco ECO_REPAIRS=0``, 4 threads)
     - ECO routing, three antenna rounds, GDS, sign-off (not recorded): SIGNOFF FAIL with 12 trunk nets open, the ECO's removal of the tree's rules before routing
     - -0.814 (lane 3, with trunk nets unextracted)
     - not read
     - -0.094 (ing_clk stop controller, trunk nets unextracted)
     - not run
     - 8 minimum-area markers on the open trunk nets; router 0 after each pass; antenna nets 268, 46, 13 before rounds 1 to 3 and 7 after
     - 90,308
     - 599,743

   * - place-b1
     - r13's floorplan; flow with ``flow/sram_registers.tcl`` on (SRAM inputs with a buf_16 each, registers beside the pins)
     - detailed placement
     - -0.45 (placement estimate, ideal clocks)
     - not read
     - not run
     - not run
     - not run
     - 90,308
     - 599,743

   * - full-r9 (r16)
     - ECO on r13's routed database without repairs (``make eco ECO_REPAIRS=0``, 4 threads): router marker spots, tap nets without the trunk rule, antenna rounds
     - ECO routing and three antenna rounds, then failed its final placement check (padding beside a new diode); no database
     - as r13 (no repair)
     - as r13
     - as r13
     - not run
     - 0 after each pass; antenna nets 266, 36, 7 before rounds 1 to 3 and 4 after
     - 90,308
     - 599,743

   * - full-r8 (r12)
     - ECO on r10's routed database (``make eco``), repairs on its own extraction
     - ECO routing and antenna rounds; stopped in the second antenna round
     - +0.004 in the ECO's repair (its extraction), before routing
     - 0.0
     - +0.031 in the ECO's repair (slow and fast corners)
     - not run
     - 53 after its pass, 105 after antenna round 1
     - 90,308
     - 599,743

   * - full-r8 (r11)
     - as r10, spine repeated every 1.2 mm (daf6a58, RSMP_SPINE_SEGMENT_UM=1200)
     - global route
     - -0.188 after repair at global route (flow estimate)
     - -2.0
     - +0.052 after repair at global route (flow estimate)
     - 17
     - not run
     - 90,308
     - 599,743

Records: ``full-r13.rst`` (f1 to f7), ``clock-c2.rst``, ``full-r12.rst`` (e8), ``full-r10.rst`` (e2 routed), ``full-r9.rst`` (r13 to sign-off, r14 to r23), ``place-e1.rst``, ``place-b1.rst``, ``place-b2.rst``, ``place-b3.rst``, ``clock-c1.rst``, ``full-r8.rst`` (r10 to sign-off, ECO r12), ``full-r7.rst``, ``full-r5.rst``, ``full-r3.rst``, ``place-ci2.rst``, ``place-base.rst``, ``cts-stock.rst``, ``place-ci.rst``, ``crossings-trial.rst`` (checks
on the place-ci netlist, no flow stage).
