Placement trials e1 and e2: every output register beside its pin, then the trajectory unit's lane outputs held west
=====================================================================================================================

Variant e1, on the RTL of commit 3c74e4e, from r13's floorplan (``1_*`` and ``2_*`` copied from
r13), with the flow of commit 9ca9252 and its default settings, 4 threads. Variant e2, the same
with the flow of commit ef4a314 and ``RSMP_TRAJ_OUTPUTS = 1``, 4 threads to the tree, 8 for
global route.

The fault it answers
--------------------

Sign-off of r21 missed output setup on egr_tdata[24] by 1.200 ns at ss. The path, read on r21's
database with its own extraction: the register ``u_egress/egr_tdata[24]`` sits at x = 681 um and
its pin on the east edge at x = 5,017 um; nine buffers and 7.3 ns of wire and buffer delay lie
between them, one of them wire114835, a buf_16 of the ECO's repair, driving 0.736 pF with 3.86 ns
of slew at its load.

``flow/port_registers.tcl`` fixes each output register beside its pin before global placement
(FLW-0972, 137 registers in every run). The rows beside the two SRAM rows are cut at the macros'
halos into pieces at the same height, and ``rsmp_ports::beside_pin`` took the rows in order of
height alone: for an east pin at the SRAMs' height the first piece was the west one, and the
register went to its east end, at x = 676 um. ``scripts/port_registers.tcl`` on r13's placed
database (``place-e1/port_registers_r13.txt``): 80 of 145 output registers more than 150 um from
their pins, 72 of them egress registers (70 of egr_tdata, 2 of egr_tuser) at 4.3 mm with 8 to 11
buffers each; the other 8 are the scan-out ports, which the chain stitch ends where the chain
ends. Every placement since the step came in (commit a96616b) had this fault.

Commit 9ca9252 orders the rows by their distance to the pin across and along
(``rsmp_ports::row_distance``) and stops the flow when a register lands more than 150 um from its
pin (FLW-0940). On r13's floorplan the new order fixes all 137 registers within reach; the old
order trips the guard at 4,341 um (egr_tdata[10]). ``make check-cases`` runs the old order as a
bad case (``tests/cases/checks/rows_by_height.tcl``).

Placement
---------

.. list-table:: Placed database, ss_100C_1v60, func SDC (``place-e1/``)
   :header-rows: 1

   * - Figure
     - e1
     - r13 (r10's placement, flow of commit 4e0bb84)
   * - output registers over 150 um from their pin
     - 8 (the scan-out ports only)
     - 80
   * - egress registers, median x (``scripts/unit_spread.tcl``)
     - 4,939 um
     - 1,161 um
   * - core_clk setup, ideal clocks, placement parasitics
     - -2.58 ns (u_traj/frequency_s4[3] to u_traj/lane_theta[127])
     - -0.68 ns
   * - ing_clk setup
     - +1.57 ns
     - +0.64 ns
   * - cfg_clk setup
     - +15.36 ns
     - +15.25 ns

e1 and r13 differ by the row order and by the placement settings changed since commit 4e0bb84
(the placement trials b1 to b3 ran the same later flow with their own steps on). The figures
say what the placement is, not what the row order alone did.

With the egress registers on the east edge, the placer moved the lanes east with them
(``place-e1/unit_spread.txt``): lane 0's median x went from 2,243 to 4,045 um and lane 3's from
2,787 to 3,913 um; lanes 1 and 2 stay east. The crossbar's median moved west, from 3,980 to
3,206 um. All four lanes, about 66,000 cells, now share the east third of the strip, as the
plan's floorplan draws them.

The new worst path runs inside the trajectory unit: lane 3's phase, ``lane_theta[3] <= phase +
frequency_s4 + (frequency_s4 << 1)`` (``rtl/rsmp_traj.sv``), 45 levels of small gates. Its
registers feed the crossbar's lane_theta registers directly, and the placer pulled them and the
adder's last levels east towards the lanes: the path's gates lie from x = 717 um
(u_traj/_20075_) to x = 4,156 um (u_traj/_22431_), with four buf_12 (1.3 ns) across the centre
channel at y = 759 um. The hop from the trajectory unit's register to the crossbar's has a whole
core_clk period and no logic; the long wire belongs there, not inside the adder.

Tree
----

The flow of commit 9ca9252 (4_1_cts): core_clk's taps matched to 5.886 ns at ss and ing_clk's to
5.213 ns (r18, the same step on r13's placement: 5.940 and 5.469 ns). The repair after the tree
left core_clk at -1.461 ns (9 endpoints, worst u_traj/lane_theta[127]); the same step in r18 left
-0.066 ns. Hold repair: +0.050 ns, 200 buffers.

Global route
------------

Global route of e1, same flow, 4 threads, first route and the repair that follows it (log
``5_1_grt``), against r13 on its own placement (``full-r9/global_route_r13.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - e1
     - r13
   * - routing demand; wire length
     - 598,433; 5,473,383 um
     - 824,861; 7,342,697 um
   * - overflow after the congestion rounds
     - 23 (met2 5, met3 2, met4 16)
     - 22
   * - slew and capacitance violations found by the repair
     - 2,785; 166
     - 3,850; 211
   * - core_clk setup when repair_timing starts; where it stood
     - -2.818 ns, 115 endpoints; -2.577 to -2.919 ns after 2,090 passes, still u_traj/lane_theta[127]
     - -1.286 ns, 362 endpoints; -0.155 ns when it ended

The output registers at their pins cut the routing demand by 27% and the wire length by 25%:
the 72 egress bits no longer cross the strip twice. The repair could not move lane 3's phase
path and was stopped after 55 minutes to free the threads; e1 is not routed. Trial e2 holds the
trajectory unit's lane outputs in the west zone (``flow/traj_outputs.tcl``).

Trial e2: the trajectory unit's lane outputs held in the west zone
-----------------------------------------------------------------

``flow/traj_outputs.tcl`` fixes the 176 registers of u_traj/lane_theta and u_traj/lane_mu in a
block 151 by 44 um at the west zone's east edge (x = 539 to 690 um) and the centre channel's
height (y = 615 to 658 um) before global placement (FLW-0903); they become movable again before
legalization, as the output registers do. Placed database (``place-e2/``), ss_100C_1v60, ideal
clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - e2
     - e1
     - r13
   * - core_clk setup; TNS
     - -0.70 ns; -2.93 ns
     - -2.58 ns; -20.23 ns
     - -0.68 ns
   * - worst core_clk path
     - u_cfg_cdc_core/dst_shadow[15] to u_traj/product_cross_b_s2[29] (the pointer loop's
       multiplier, all inside the west zone but for the synchronizer)
     - u_traj/frequency_s4[3] to u_traj/lane_theta[127]
     - not read in this record
   * - ing_clk setup
     - +0.10 ns
     - +1.57 ns
     - +0.64 ns
   * - output registers over 150 um from their pin
     - 8 (scan-outs)
     - 8 (scan-outs)
     - 80
   * - trajectory unit's cells, x max; lanes' medians
     - 2,448 um; 3,917 to 4,566 um
     - 4,548 um; 3,913 to 4,390 um
     - 3,999 um; 2,243 to 4,755 um

The lane phase path is gone from the worst paths; core_clk after placement is back at r13's
figure with the egress registers at their pins. The plan's placement target is -0.625 ns
(5% of the period); e2 misses it by 0.075 ns before any timing repair.

The tree and global route of e2 (flow of commit ef4a314 with ``RSMP_TRAJ_OUTPUTS = 1``; tree at 4
threads, global route at 8; excerpts ``place-e2/global_route.txt`` and ``place-e2/grt_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - e2
     - r18 (r13's placement, same stages)
   * - taps matched at ss, core_clk; ing_clk
     - 5.881 ns; 5.454 ns
     - 5.940 ns; 5.469 ns
   * - core_clk after the tree's repair (flow estimate)
     - +0.008 ns
     - -0.066 ns
   * - routing demand; wire length; overflow after the congestion rounds
     - 645,478; 5,866,400 um; 23 (met2 8, met3 8, met4 7)
     - r13: 824,861; 7,342,697 um; 22
   * - core_clk when repair_timing starts; when it ends
     - -1.301 ns (67 endpoints); -0.043 ns (3 endpoints)
     - r13: -1.286 ns (362 endpoints); -0.155 ns
   * - core_clk on the global route's parasitics after antenna repair (``scripts/grt_timing.tcl``)
     - -0.20 ns, u_traj/product_cross_b_s2[28] (the pointer loop's multiplier)
     - -0.14 ns, u_traj/product_high_s2[31]
   * - ing_clk, the same report
     - +0.05 ns
     - see ``full-r9/grt_timing_r18.txt``
   * - antenna repair at global route: violations found; diodes
     - 1,900 then 172 in its rounds; 2,981 and 784
     - see ``full-r9.rst``

e2 reaches global route with core_clk as close to met as r18 was, 20% less wire, and every
output register at its pin. Its detailed route (12 threads) was started after global route; no
figure of it is in this record.
