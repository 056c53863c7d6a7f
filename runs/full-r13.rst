Run full-r13: the RTL of a40f9fd to GDS (variant f1) and its ECOs (variants f2 to f7)
======================================================================================

Variant f1 is the RTL of commit a40f9fd (withdrawn stop requests abandoned, the ingest catch
window, foreign resets through synchronizers on the destination clock) built by the flow of the
same commit with its defaults: ``make cts FLOW_VARIANT=f1``, then the ORFS stages ``do-5_1_grt
do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` at 8 threads
(``RSMP_XBAR_PAD = 0``, ``RSMP_XBAR_GATHER = 1``, ``RSMP_PLACE_REPAIR = 1``,
``RSMP_DRT_ANTENNA_ROUNDS = 3``).

Flow figures of f1
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (``scripts/place_timing.tcl``, ss, placement parasitics)
     - core_clk +0.404 ns, ing_clk +0.781 ns
   * - clock tree
     - setup met after the tree's repair; the ing_clk free branch's only tap ended 0.423 ns after
       the latest gated tap (FLW-0948), so trunk matching could not pull it in
   * - global route
     - 22 overflows, 5.44 m of wire; -0.156 ns at ss after the global-route repair (17 endpoints,
       worst u_traj/product_high_s2[24]); 16 antenna nets
   * - detailed route, 30 passes (7,167 s)
     - violations 67,722 (pass 0), 6,852 (3), 250 (10), 9 (21), 7 (30)
   * - three antenna rounds (6,088 s)
     - the check found 401, 45 and 8 violations before rounds 1, 2 and 3; each round ended at
       7 to 9 router violations
   * - total 5_2_route
     - 13,281 s, 7.8 GB peak

Sign-off of f1
--------------

``signoff run signoff/rsmp.toml -D variant=f1 --out build/signoff/f1 -j 6 --record`` (both
modes, all corners): SIGNOFF OPEN, with every failing item under a row of ``signoff/pending``
(``full-r13/signoff_f1.txt``). A first run without --record gave the same figures.

.. list-table::
   :header-rows: 1

   * - Item
     - f1
     - e8 (run full-r12, the RTL before)
   * - core_clk setup at ss
     - -0.809 ns, 28 endpoints, -14.54 ns in all (u_traj/beat_data_q[33] to
       u_traj/queue_single[0], about 35 nor2 and inverter stages)
     - -0.168 ns, 4 endpoints
   * - hold in shift mode
     - -0.548 ns at ss, -0.358 ns at tt, -0.266 ns at ff: core_rst_n into the data pin of
       u_rst_sync_core_ing's first stage, 2 endpoints
     - met
   * - removal in shift mode
     - -0.022 ns at tt, -0.024 ns at ff: ing_rst_n through u_rst_sync_ing's bypass gate to
       4 registers of u_cfg_cdc_ing
     - met
   * - hold in func mode
     - met at every corner
     - met
   * - ing_clk port skew at ss
     - 0.523 ns (limit 0.5 ns): u_ingest/tvalid_q, on the free-running branch
     - met
   * - antenna nets
     - 6, worst net55338 on met3 (873.80 against 400.00)
     - 211 (no antenna round)
   * - slew pins over at ss, tt, ff
     - 451, 24, 0: worst at the test_mode port's 22 gates (1.035 ns), 140 on two nets of
       bank 6, 31 on two clock leaf nets of core_clk's tap 2
     - 242, 0, 0
   * - capacitance
     - bank 1's dout1[15], 28.9 fF at ss (limit 27.56 fF)
     - none
   * - routing, drc, lvs, parasitics
     - clean; 0 of 112,286 nets open
     - clean
   * - power; IR; wire
     - 217.5 mW; 0.83% (14.9 mV, VSS); 4.22 m, 723,704 vias
     - 216.8 mW; 0.82%; 4.16 m

Worst paths: ``full-r13/worst_paths_f1.txt`` (``scripts/worst_paths.py``). The setup path is
logic: its wires add little, and the stages of its chain are nor2_1 to nor2_4 cells at 0.15 to
0.3 ns each at ss.

The project's clock-tree check on sign-off's extraction (``full-r13/clock_tree_f1.txt``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - insertion / skew (ns)
     - cap (ns)
   * - core_clk, ss
     - 5.858 / 0.622 (gated 0.616, free 0.292)
     - 3.5 / 0.6: both over
   * - core_clk, tt; ff
     - 3.258 / 0.310; 2.161 / 0.198
     - met
   * - ing_clk, ss
     - 5.118 / 0.684 (gated mean 4.555, free mean 5.048)
     - 3.0 / 0.5: both over
   * - ing_clk, tt; ff
     - 2.883 / 0.411; 1.918 / 0.278
     - met
   * - cfg_clk, ss
     - 1.395 / 0.102
     - met

ing_clk's skew at ss is new against e8 (0.457 ns): the free-running branch now has 148 sinks
(the ingest input register and the stop controller's catch window are on it) and lies 0.49 ns
after the gated branch's mean. Pictures: ``full-r13/placement_f1.png``, ``full-r13/routed_f1.png``.

ECO on f1: variant f2
---------------------

``make eco ECO_FROM=f1 FLOW_VARIANT=f2 ECO_REPAIRS=2 ECO_SCRIPT=eco/f1_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3`` (commit 9be326f), on the stage's own
max and min extraction of f1. The sizing-only repairs, then the five fixes of
``eco/f1_fixes.tcl``: delay cells at the foreign synchronizers' data pins (6 cells in 4
synchronizers; u_rst_sync_core_ing from -0.673 to +0.205 ns hold in the flow's view), a second
bypass delay cell behind u_rst_sync_ing, u_ingest/tvalid_q's clock pin on the free branch's first
level, a buffer at bank 1's dout1[15] and one behind the test_mode port.

.. list-table::
   :header-rows: 1

   * - Step (the stage's own timer)
     - Figure
   * - before
     - setup -0.807 ns, TNS -14.49 ns; hold -0.660 ns
   * - slew sizing, 3 rounds
     - 152 drivers resized
   * - setup sizing; hold repair
     - 13 cells upsized by repair_timing (RSZ-0051; 162 cells differ from f1 with the slew step's,
       FLW-0917); 3 hold buffers
   * - after the repairs (extraction, placement estimate of changed nets)
     - setup -0.121 ns, TNS -0.617 ns; hold +0.030 ns; 192 slew pins
   * - route of 418 changed nets (0 beyond 400 um)
     - 0 violations, about 25 minutes
   * - antenna rounds
     - 15, 4, 1 nets before rounds 1 to 3 (113, 24 and 1 diodes); 1 left (net59277)

The ECO took 70 minutes to the GDS. Sign-off, ``signoff run signoff/rsmp.toml -D variant=f2 --out
build/signoff/f2 -j 8 --record`` with no sign-off row in ``signoff/pending``: SIGNOFF FAIL
(``full-r13/signoff_f2.txt``, ``full-r13/worst_paths_f2.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - f1
     - f2
   * - core_clk setup at ss
     - -0.809 ns, 28 endpoints
     - -0.819 ns, 26 endpoints (u_traj/beat_data_q[33] to u_traj/queue_count[62]): the sizing
       gained nothing once routed; the chain's cells are much as in f1, and the capture register's
       clock is 0.49 ns earlier than the launch register's
   * - hold and removal in shift mode
     - 2 and 4 endpoints miss
     - met at every corner
   * - func recovery (the reset ports' 2 ns bound)
     - met
     - -0.864 ns at u_rst_sync_core_ing, -0.796 ns at u_rst_sync_ing: the stage's hold repair put
       a dlygate4sd3 (1.16 ns at ss) into each of those reset branches, which the flow had held
       only until its first antenna repair
   * - ing_clk port skew at ss
     - 0.523 ns, u_ingest/tvalid_q
     - 0.513 ns, 19 ingest data registers: tvalid_q's 280 um clock wire on the free branch's first
       level slowed the whole branch; and tvalid_q's clock slew 246 ps at tt (limit 150 ps)
   * - capacitance
     - bank 1's dout1[15], 28.9 fF
     - none
   * - slew pins over at ss, tt
     - 451, 24
     - 324, 13 (worst u_xbar/_6481_/A2, 1.124 ns); test_mode's gates still 0.5 to 0.65 ns behind
       the port buffer
   * - antenna
     - 6 nets
     - 1 (net59277, 480.8 against 400)
   * - routing, lvs, parasitics
     - clean
     - test_mode open between its port and the new port buffer: the fix script ran before the
       incremental route started, and that route never saw the net

Sign-off's record of f2 was replaced by f3's.

ECO on f2: variant f3
---------------------

``make eco ECO_FROM=f2 FLOW_VARIANT=f3 ECO_REPAIRS=0 ECO_SCRIPT=eco/f2_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=8`` (commit 43f854c; the fix script now runs after the
incremental route has started). No repair; the fixes: the two hold buffers taken off the reset
branches of u_rst_sync_core_ing and u_rst_sync_ing, a buf_4 halfway along net59277, a buf_8
beside test_mode's 22 gates, test_mode's pin put back for the route, and tvalid_q's clock pin on
the free branch's third level (clknet_3_6_0_ing_fclk_tap0_net). A first start, with the pin on the
first level as in f2, was stopped in its route once f2's sign-off showed the port-skew miss; one
before it, without the test_mode fix, was stopped once the open net showed.
42 nets changed (32 of them the trunk's, routed again whole); the router ended at 0 violations and
the antenna check found no net, so no antenna round ran. About 30 minutes to the GDS.

Sign-off (``-D variant=f3 --out build/signoff/f3 -j 10 --record``, ``full-r13/signoff_f3.txt``):
SIGNOFF FAIL, on one fault: test_mode still open between its port and
eco_test_mode_port_buf64975/A (routing, lvs and parasitics). Every other item met or stood under
its row: recovery met again, antenna 0 nets, port skew and clock slew met, no capacitance
violation; setup -0.822 ns (26 endpoints), slew 302 pins at ss and 13 at tt.

The net lies within one global-route cell (port pin at x = 0 to 1 um, buffer input at 12.65 um),
and the incremental route gives such a net no guide: f3's database had none for it. A trial
incremental route on f3's database with the buffer moved 40 um east gave it 4 guides.

ECO on f3: variant f4
---------------------

``make eco ECO_FROM=f3 FLOW_VARIANT=f4 ECO_REPAIRS=0 ECO_SCRIPT=eco/f3_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=5`` (commit d3a96ad): the port buffer moved 40 um east. 34 nets
changed (32 trunk nets, test_mode, the buffer's output); the router ended at 0 violations, the
antenna check found no net. 18 minutes to the GDS after the extraction. test_mode has a wire in
f4's database.

Sign-off of f4 (recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rsmp.toml -D variant=f4 --out build/signoff/f4 -j 10 --record`` (both
modes, all corners): SIGNOFF OPEN, 27 groups passed, slack and electrical open under their rows
(``full-r13/signoff_f4.txt``, ``full-r13/worst_paths_f4.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - f4
   * - core_clk setup at ss (open)
     - -0.818 ns, 26 endpoints, -11.82 ns in all (u_traj/beat_data_q[33] to
       u_traj/queue_count[62])
   * - slew pins over at ss, tt (open)
     - 302, 13 (worst u_xbar/_6481_/A2, 1.124 ns at ss)
   * - hold
     - met; worst +0.0295 ns at ff (u_cfg_cdc_core/dst_shadow[19] to a scan input)
   * - recovery and removal
     - met; func recovery +0.290 ns at ss; shift removal +0.0225 ns at ss (ing_rst_n to
       u_rst_sync_ing's second stage), +0.0435 ns at ff
   * - output setup and hold
     - met; +0.687 ns at ss (clkstop_ing_ack), +0.130 ns at ff (egr_tdata[94])
   * - port skew at ss
     - core_clk 0.304 ns, ing_clk 0.492 ns (limit 0.5 ns, u_ingest/tdata_q[95]), cfg_clk 0.021 ns
   * - capacitance, antenna, routing, drc, lvs, parasitics
     - clean; 0 antenna nets
   * - power; IR; wire
     - 217.6 mW; 0.83% (14.9 mV, VSS); 4.22 m, 724,373 vias
   * - cells
     - 90,307 synthesized, 118,337 placed (sign-off's counts)

The project's own checks on f4 (``full-r13/clock_tree_f4.txt``): core_clk 5.847 / 0.620 ns at ss
(insertion / skew), ing_clk 5.214 / 0.772 ns at ss, both over their caps; every clock within its
caps at tt and ff. Utilization 46.10% at the start, 22.81% final (``make check-utilization``).
The chain-flush test passes all eight chains (8,381 registers) on f4's final netlist and fails on
each of its broken netlists. ``make handoff FLOW_VARIANT=f4`` wrote every hand-off view. IR maps:
``full-r13/ir_VDD_f4.png``, ``full-r13/ir_VSS_f4.png``. Routed picture: ``full-r13/routed_f4.png``.

What is left: the setup miss is a chain of about 35 nor2 and inverter stages, with a capture clock
0.49 ns early; sizing after routing did not move it, and it needs either the queue's logic
restructured or a clock or placement change for its registers. The slew pins sit mostly on two
high-fanout SRAM-side nets and two clock leaf nets, which sizing alone cannot fix.

Correction to f4's figures above: the reset ports' 2 ns bound was not met in f4. Its sign-off
timing (``sta.tsv``, func, ss) has core_rst_n to u_rst_sync_core_ing/stage1_q's data pin at
-0.256 ns and ing_rst_n to u_rst_sync_ing_core/stage1_q's at -0.161 ns, two of the 26 endpoints
counted; the +0.290 ns that the README gave for the bound was func recovery. The "capture clock
0.49 ns early" on the queue paths is the 5% derate on the clock paths below their common point
less the reconvergence credit, not a skew of the tree: without derates the launch and capture
branches below clkbuf_2_0_0_core_gclk_tap0_net take 0.885 and 0.870 ns in f6. The setup miss was
the data path.

ECO on f4: variant f5
---------------------

``make eco ECO_FROM=f4 FLOW_VARIANT=f5 ECO_REPAIRS=2 ECO_SCRIPT=eco/f4_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3`` (commit e154e95), on the stage's own
extraction of f4. The fixes (``eco/f4_fixes.tcl``): clkbuf_4 delay cells in front of the ing_clk
gated taps (1, 3, 3, 2, 3 and 2 cells at taps 0 to 5), so that the gated branch meets its
free-running twin; at core_clk two tap-matching cells taken out and one added before tap 7 of
the gated branch; u_traj/beat_data_q[32] and [33] to sedfxtp_1 (the sedfxtp_4's falling
clock-to-output is 1.45 ns at ss); six buffers on the borrow chain taken out and four of its
gates resized or moved; bank nets u_history/u_bank6/net63108, net63113 and u_bank5/net63257,
net61241 split into groups of at most 20 loads behind buf_8 cells (14 buffers); three crossbar
buffers to buf_8 and five beat_data_q registers to sedfxtp_2. The sizing-only repairs resized 17
drivers for slew and 21 cells for setup. 146 nets changed; the router ended at 0 violations, two
antenna rounds left 0 nets. About 33 minutes from the extraction to the GDS.

Sign-off of f5 (``-D variant=f5 --out build/signoff/f5 -j 10``, not recorded): SIGNOFF FAIL only
on rows of ``signoff/pending`` that no longer matched. Setup at ss -0.257 ns, 14 endpoints: the
two reset-port paths above (-0.257 and -0.161 ns) and 12 queue endpoints (-0.214 to -0.134 ns,
all from u_traj/beat_data_q[32]); slew 134 pins over at ss (worst u_xbar/place54892/A,
0.664 ns), none at tt; hold, recovery and removal met at every corner in both modes; every other
group passed. Clock-tree check: core_clk 5.780 / 0.366 ns at ss (insertion / skew), ing_clk
5.236 / 0.384 ns, both skews within their caps at every corner.

ECO on f5: variant f6
---------------------

``make eco ECO_FROM=f5 FLOW_VARIANT=f6 ECO_REPAIRS=2 ECO_SCRIPT=eco/f5_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3`` (commit e064ca5). The fixes
(``eco/f5_fixes.tcl``): the second input delay cell of u_rst_sync_core_ing and
u_rst_sync_ing_core to clkdlybuf4s18 (their shift hold margins at ff were +0.42 and +0.41 ns); a
buf_8 halfway between u_traj/_23164_ and the four queue_count registers of bit 30; rebuffer64824
taken out and u_traj/_23160_ moved to the centre of its driver and loads; u_xbar/bank_q[14] to
sdfxtp_4 and u_traj/beat_data_q[62] to sedfxtp_4. 92 nets changed, router 0 violations, no
antenna net. About 16 minutes from the extraction to the GDS.

Sign-off of f6 (``--out build/signoff/f6 -j 10``, not recorded): SIGNOFF FAIL on setup and on
rows that no longer matched. The reset-port paths met (+0.187 and +0.255 ns). Setup at ss
-0.254 ns, 12 queue endpoints, -2.445 ns in all: the buffer on bit 30 cost 0.279 ns of its own
and gained less on the load, so those endpoints lost 0.04 ns against f5. Slew 122 pins over at ss
(worst place58910/A, 0.644 ns), none at tt. Clock-tree check: core_clk 5.782 / 0.369 ns at ss,
ing_clk 5.239 / 0.384 ns.

ECO on f6: variant f7
---------------------

The queue paths are logic. beat_count_in is beat_data_q[63:32] - 1, and synthesis built its
borrow as a ripple: borrow k = NOR(beat_data_q[32] .. [32+k-1]), a nor2 and an inverter for each
bit, about 0.3 ns a bit at ss and 9.8 ns from the register to borrow 30 in f6. Sizing, buffers
and moves had gained at most 0.6 ns on it.

``make eco ECO_FROM=f6 FLOW_VARIANT=f7 ECO_REPAIRS=2 ECO_SCRIPT=eco/f6_fixes.tcl
ECO_DETOUR_GUIDES=box ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3`` (commit 397ede2). The fix
(``eco/f6_fixes.tcl``): borrow 26's nor2_8 (u_traj/_23153_) now takes the inverted borrow 14 and
an OR of beat_data_q[46] to [57] (three or4_2 and an or3_2, new) in place of the inverted borrow
25 and bit 57. The function is unchanged; the script checks that each OR input carries the
register it expects, and sign-off's equivalence check proves the final netlist against the
synthesised one. An STA trial on f6's database with sign-off's extraction (new nets from the
placement estimate) gave that path +3.5 ns and the worst core_clk setup at ss +0.167 ns, on
another path. In the stage the sizing repairs resized 3 drivers for slew and 3 cells for setup;
59 nets changed, the router ended at 0 violations, the antenna check found no net. About
11 minutes from the extraction to the GDS.

Sign-off of f7
~~~~~~~~~~~~~~

``signoff run signoff/rsmp.toml -D variant=f7 --out build/signoff/f7 -j 10`` (both modes, all
three corners): SIGNOFF FAIL, with every group passed but slew at ss (under its rows of
``signoff/pending``) and rows of ``signoff/pending`` written for f4 that no longer matched.
``signoff/pending`` was then rewritten with f7's figures (the setup row, the tt slew rows and
the clock-tree skew rows gone) and the run repeated with ``--record`` (``--out
build/signoff/f7rec``). That run wrote f7's figures into ``runs/signoff.csv``
(setup +0.167 ns, hold +0.0313 ns, 217.7 mW, 4.225 m of wire). Its report and its last line were
in the build folder and were lost with it before they were copied, so its verdict is not given
here. The figures below are those of the first run, which the recorded one repeats where
``runs/signoff.csv`` has them. Worst paths: ``full-r13/worst_paths_f7.txt``; clock tree:
``full-r13/clock_tree_f7.txt``; IR maps: ``full-r13/ir_VDD_f7.png``, ``full-r13/ir_VSS_f7.png``;
routed picture: ``full-r13/routed_f7.png``.

.. list-table:: The rows of the mends' layout against the layout before
   :header-rows: 1

   * - Item
     - e8 (full-r12, RTL before)
     - f4
     - f5
     - f6
     - f7
     - Specification
   * - core_clk setup at ss
     - -0.168 ns, 4 endpoints
     - -0.818 ns, 26 endpoints
     - -0.257 ns, 14 endpoints
     - -0.254 ns, 12 endpoints
     - +0.167 ns, met (u_traj/read_enable[3])
     - met
   * - reset ports' 2 ns bound at ss
     - met
     - -0.256 ns
     - -0.257 ns
     - +0.187 ns
     - +0.187 ns
     - met
   * - ing_clk skew at ss (``make check-clock-tree``)
     - 0.457 ns
     - 0.772 ns
     - 0.384 ns
     - 0.384 ns
     - 0.384 ns (0.210 at tt, 0.138 at ff)
     - at most 0.5 ns
   * - core_clk skew at ss
     - 0.668 ns
     - 0.620 ns
     - 0.366 ns
     - 0.369 ns
     - 0.367 ns (0.248 at tt, 0.176 at ff)
     - at most 0.6 ns
   * - gated and free branch means at ss: core; ing
     - not read
     - 5.544 / 5.578; 4.562 / 5.085 ns
     - not read
     - 5.560 / 5.573; 5.128 / 5.086 ns
     - 5.560 / 5.574; 5.127 / 5.086 ns
     - balanced (finding B2)
   * - slew pins over 0.5 ns: ss; tt; worst
     - 242; 0; 0.647 ns
     - 302; 13; 1.124 ns
     - 134; 0; 0.664 ns
     - 122; 0; 0.644 ns
     - 115; 0; 0.644 ns
     - none
   * - core_clk insertion at ss
     - 5.825 ns
     - 5.847 ns
     - 5.780 ns
     - 5.782 ns
     - 5.781 ns
     - at most 3.5 ns
   * - ing_clk insertion at ss
     - 5.351 ns
     - 5.214 ns
     - 5.236 ns
     - 5.239 ns
     - 5.237 ns
     - at most 3.0 ns
   * - ing_clk port skew at ss (sign-off)
     - met
     - 0.492 ns
     - 0.270 ns
     - 0.270 ns
     - 0.251 ns
     - at most 0.5 ns
   * - global-route overflow
     - 13
     - 22 (f1's route)
     - 22 (f1's route)
     - 22 (f1's route)
     - 22 (f1's route)
     - none
   * - placed cells (sign-off's count)
     - 116,957
     - 118,337
     - 118,393
     - 118,394
     - 118,398
     - about 40,000
   * - hold, recovery, removal
     - met
     - met
     - met
     - met
     - met; hold +0.0313 ns at ff
     - met
   * - power; IR; wire
     - 216.8 mW; 0.82%; 4.16 m
     - 217.6 mW; 0.83%; 4.22 m
     - 217.7 mW; 0.83%; 4.22 m
     - 217.7 mW; 0.83%; 4.23 m
     - 217.7 mW; 0.83% (14.87 mV); 4.22 m, 724,798 vias
     - IR at most 5%

The project's other checks on f7: utilization 46.10% at the start, 22.82% final (``make
check-utilization``); the chain-flush test (``make scan-flush FLUSH_ODB=`` f7's ``6_final.odb``)
passes all eight chains (8,381 registers) on f7's final netlist and fails on each of its five
broken netlists (swap, cross, open, missing_chain, unstitched). ``make handoff FLOW_VARIANT=f7``
wrote every hand-off view.

Two rows stay worse than e8, and no ECO can move them. Global-route overflow is a figure of the
first global route: every ECO here keeps f1's and routes only its changed nets incrementally, and
f1's detailed router cleared the 22 overflows. The cell count is 1,441 above e8's, most of it the
antenna diodes of f1's three antenna rounds after the detailed route (990 diodes) and f2's rounds
(138); e8 ran no antenna round and left 211 antenna nets open. Both need a new full run of the
flow, about six hours to the GDS.

Where f1's overflows lie, read on the rebuilt f1 (below), whose first global route gives the same
22: met3 11 (horizontal), met2 6 and met4 5 (vertical) (``5_1_grt.log``, final congestion
report). The congestion report of the route's tenth iteration lists 10 global-route cells, all in
the row y = 489.9 to 496.8 um just above the south banks' top edge (490.7 um). Each carries one
or two nets from a bank's dout1 pin (met4, y = 489.64 to 490.7 um) to its first buffer, which
repair placed 10 to 150 um away along the row (u_history/u_bank2/u_sram/dout1[10] to wire61971
at x = 2,604 um, 150 um east of the pin). Cells do not crowd that row: standard cells fill 4.6%
of the rows in the strip from 490.7 to 504.5 um above the south banks after global placement,
13.5% in the next strip up, 7.7% below the north banks (``scripts/region_density.tcl`` on the
rebuilt f1's ``3_3_place_gp.odb``). So a placement blockage along the pin edge does not address
it: one start of a trial with 40% partial blockages there kept the strip at 1.2% through global
placement, and its detailed placement then failed the rows check (DPL-0004 on the tap cells
under the blockage). The overflows come from the dout1 nets' own wires
along the pin row.

Rebuilding f7: ``make release``
-------------------------------

f1 to f7 were each made by hand, and the build folder that held them was lost after f7's sign-off.
``flow/release.mk`` writes the chain down so that ``make signoff`` rebuilds f7 from a clean
checkout: f1 by ``make finish FLOW_VARIANT=f1 RSMP_FOREIGN_INPUTS=0`` (the flow's files are those
of a40f9fd but for the foreign-input step after the tree, which 9be326f added and this setting
leaves out), then ``make eco`` for f2 to f7 with the settings given above. f2 ran before dea0587,
so its step sets ``ECO_SCRIPT_AT=extraction`` (the fix script before the incremental route) and
``ECO_HOLD_RESET_PINS=0`` (no ``rsmp_reset_branches::hold_all``), as the stage stood at 9be326f;
the refactoring of the fix procedures into ``eco/fix_procs.tcl`` at e064ca5 is the other change
since the ECOs ran: the seven procedures moved there are the same text as in ``eco/f4_fixes.tcl``
at e154e95, and every later change to ``eco/`` added procedures or changed comments only. A step runs again when the sha1 of its inputs and settings changes, not
their dates.

The rebuild was started at 8 threads, as f1 was, with ``make release``, from an empty build folder, at
commit a1aee57's files. Figures of the rebuilt f1 so far, against f1's record above:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rebuilt f1
     - f1's record
   * - synthesis (``1_2_yosys.v``)
     - 90,307 cells; the fix scripts' synthesized names (u_traj/_23132_, _23153_) present
     - 90,307 (sign-off's count)
   * - tree (FLW-0948, FLW-0950)
     - ing_fclk_tap0 0.423 ns after the latest gated tap; taps matched to 5.904 ns (core) and
       4.885 ns (ing) at ss
     - 0.423 ns
   * - global route (``5_1_grt.log``)
     - 22 overflows, 5,438,366 um
     - 22 overflows, 5.44 m

The detailed route, the ECOs and the sign-off of the rebuilt f7 had not run at this record.
