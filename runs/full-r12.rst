Run full-r12: placement trial e8 routed (variant e8)
====================================================

Variant e8 of ``place-e8.rst`` (the crossbar's gather and select registers held at the east
zone's edge, the placement setup repair, the crossbar padded up to the tree; RTL of commit
3c74e4e), routed by the flow's own stages: ``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds`` at 8 threads with ``RSMP_DRT_ANTENNA_ROUNDS = 0``, from its
global-route database. The route was paused for 25 minutes while a CI dry run used the cores; its
run time was about 40 minutes.

Detailed route
--------------

The router's violations after each pass (``build/flow/logs/.../e8/5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 10
     - 19
     - 21
     - 30 (last)
   * - e8
     - 63,969
     - 7,351
     - 78
     - 1
     - 0 (the last pass)
     - -
   * - e7 (run full-r11)
     - 86,281
     - 19,397
     - 2,413
     - 853
     - 663
     - 279
   * - r18
     - 102,204
     - 29,156
     - 1,860
     - 81
     - -
     - 2

The router reached 0 violations at its 22nd pass, the first route of this floorplan to do so
(r18: 2, e2: 216, e7: 279). Wire: 4.16 m after detailed routing (e7: 4.57 m); 718,530 vias.
With the select stage in the east zone, the centre channel carries the bank data east and the
gather registers' hop, and no cluster of multiplexers.

With no antenna round, the router's own check found 211 nets over the antenna ratio
(``build/flow/reports/.../e8/drt_antennas.log``; r18 had 272 before its ECO's rounds).

Pictures: ``full-r12/routed_e8.png`` (routed), ``full-r12/placement_e8.png`` (placement).

Sign-off
--------

``signoff run signoff/rsmp.toml -D variant=e8 --out build/signoff/e8rec -j 8 --record`` (both
modes, all corners; ``full-r12/signoff_e8.txt``). A first run of the same, without --record,
gave the same figures. Failing items, each with a row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - e8
     - r24 (the ECO line's last, recorded before)
   * - core_clk setup at ss
     - -0.168 ns, 4 endpoints, -0.673 ns in all (u_traj/beat_data_q[33] to u_traj/queue_single[3])
     - -0.279 ns, 6 endpoints
   * - antenna nets
     - 211 (no antenna round)
     - 2
   * - slew pins over at ss, tt, ff
     - 242, 0, 0 (worst 0.647 ns, u_history/u_bank1/_32_/B1)
     - 445, 30, 18

Passing, among others: routing, drc and lvs; hold at every corner (worst +0.0315 ns at ff);
output setup (worst +3.092 ns, scan_out[6]); no capacitance violation; IR 0.82% (14.8 mV) at
216.8 mW; port skew 0.398 ns; 0 of 111,524 nets split in the ss extraction
(``scripts/spef_split_nets.py``).

The project's own checks on sign-off's extraction (``full-r12/clock_tree_e8.txt``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - insertion / skew
     - cap
   * - core_clk, ss
     - 5.825 / 0.668 ns
     - 3.5 / 0.6 ns: both over
   * - core_clk, tt; ff
     - 3.216 / 0.319 ns; 2.135 / 0.203 ns
     - met
   * - ing_clk, ss
     - 5.351 / 0.457 ns
     - 3.0 / 0.5 ns: insertion over
   * - ing_clk, tt; ff
     - 3.005 / 0.291 ns; 1.994 / 0.189 ns
     - insertion over at tt by 5 ps
   * - cfg_clk, ss
     - 1.532 / 0.044 ns
     - met

Core_clk's skew at ss is over its cap for the first time since r15 (r24: 0.531 ns): the gated
branch's earliest sink lies at 5.157 ns and the free branch's latest at 5.825 ns. Utilization:
46.09% at the start, 22.62% final (``make check-utilization``). The chain-flush test passes all
eight chains on e8's final netlist.
