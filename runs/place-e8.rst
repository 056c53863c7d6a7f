Placement trial e8: the crossbar's select stage in the east zone
================================================================

Variant e8, on the RTL of commit 3c74e4e, from e7's floorplan (``1_*``, ``2_*`` and the pin
placement ``3_1``, ``3_2`` copied), with the flow of commit 135e2d0 and ``RSMP_XBAR_GATHER = 1``,
``RSMP_PLACE_REPAIR = 1``, ``RSMP_XBAR_PAD = 1``; 4 threads. It differs from e7 only by the hold
of the crossbar's gather and select registers.

Why
---

Run full-r10 (e2) left all 216 of its router markers in the crossbar, in the centre channel at
x = 2,900 to 3,300 um. ``scripts/xbar_spread.tcl`` on e7's placement shows the cause: the gather
registers (u_xbar/bank_q, 192) lie along the channel (median x = 2,499 um), the select registers
with them, and the select stage's multiplexers between them and the lane windows, 5,763 cells at
a median x of 3,042 um. The plan puts the gather stage in the centre channel, carrying the bank
data to the east zone, and the select stage and the lanes in the east zone (x > 3,610 um).
``flow/xbar_gather.tcl`` holds the 204 gather and select registers just east of x = 3,620 um
through global placement (FLW-0925), as ``flow/traj_outputs.tcl`` holds the trajectory unit's lane
outputs at the west zone's edge. The long wire then falls in the hop from the banks' read
registers to the gather registers, which has a whole core_clk period.

Results
-------

.. list-table:: Placed database (``place-e8/``, ``place-e6/``)
   :header-rows: 1

   * - Figure
     - e7
     - e8
   * - gather registers, median x
     - 2,499 um
     - 3,699 um (held)
   * - other crossbar cells (multiplexers), median x
     - 3,042 um
     - 3,855 um
   * - lane windows, median x
     - 3,117 um
     - 3,888 um
   * - window x 2,900-3,300, y 500-700 um, filled
     - 54.0% (4,817 crossbar cells)
     - 35.2% (no crossbar cell)
   * - core_clk worst setup slack, ss, func SDC, ideal clocks
     - -0.06 ns
     - +0.50 ns (u_traj/beat_data_q[0] to u_traj/queue_start[37])
   * - ing_clk
     - +0.10 ns
     - +1.71 ns
   * - cfg_clk
     - +14.84 ns
     - +15.33 ns

The placement repair's worst endpoint in the flow's SDC is again the egress reset's recovery
(-2.121 to -1.937 ns, FLW-0918), which the reset tree mends after placement.

Share of each unit inside its zone (``scripts/zone_fraction.tcl``, by cell centre;
``place-e8/zones_e7.txt``, ``zones_e8.txt``):

.. list-table::
   :header-rows: 1

   * - Unit, zone
     - e7
     - e8
   * - u_lane0 to u_lane3, east (x > 3,610 um)
     - 66.9%, 75.8%, 87.5%, 66.4%
     - 92.4%, 94.0%, 91.3%, 92.8%
   * - u_xbar, east
     - 0.3%
     - 98.3% (the gather registers, which the plan puts in the channel, held at its east end)
   * - u_traj, west (x < 700 um)
     - 94.3%
     - 96.8%
   * - u_regs, west
     - 100%
     - 100%
   * - u_ingest/u_fifo, west
     - 16.6%
     - 8.5%

The lanes' medians moved east with the select stage (lane 0: 3,938 to 4,355 um; lane 3: 3,917
to 4,360 um). The ingest unit has 407 cells in the window.

Tree and global route
---------------------

The flow's stages ``do-4_1_cts do-4_cts do-5_1_grt`` at 4 threads (e7: the same stages, global
route at 8 threads). Figures from the stages' logs (``build/flow/logs/.../5_1_grt.log``), flow SDC,
global router's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - e7
     - e8
   * - setup after the tree's repair
     - +0.002 ns
     - +0.090 ns
   * - setup after the global route's repair
     - -0.057 ns (u_traj/product_cross_b_s2[28])
     - -0.149 ns (u_traj/product_cross_a_s2[29])
   * - hold after the global route's repair
     - +0.051 ns
     - +0.051 ns
   * - global-route overflow
     - 15
     - 13
   * - global-route demand, total
     - 646,349
     - 591,664
   * - global-route wire
     - 5.88 m
     - 5.39 m

Every one of e8's 13 overflows lies in one row of gcells, y = 489.9 to 496.8 um, at the top edge
of the south SRAM row where the banks' port-1 pins are, as in every run since full-r5; the
detailed router cleared such overflows in r18. e8 is the placement of run full-r12: its detailed route, at 8 threads without the
antenna rounds, had not ended at this record (it did later: ``full-r12.rst``).
