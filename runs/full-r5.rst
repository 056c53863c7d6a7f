Run full-r5: soft blockages over the port 0 channels, to detailed routing
=========================================================================

Two flow variants on the RTL of commit 3c74e4e and the synthesized netlist of run full-r3 (variant
r2, same RTL and synthesis settings), 8 threads each:

- **r5**: floorplan, placement, tree and routing with soft placement blockages over the two port 0
  channels (``flow/channels.tcl``), the flow SDC with ``test_mode`` at 0, and no antenna repair at
  global route.
- **r6**: r5's floorplan, then placement with ``GPL_KEEP_OVERFLOW = 0.3``, tree, routing, fill,
  final report and GDS, with the scripts of commit 4e0bb84.

Cause and fix: the port 0 channels
----------------------------------

In run full-r3 the placer put lane cells in the 64 um strips between each SRAM row and the core's
long edge, and their nets to the centre channel crossed the macros (743 global-route overflows).
Hard blockages there failed the row check on the taps. Soft blockages keep the global placer out
and leave the rows to the tap step and the legalizer. The strips are now empty (picture below).

Global route, 0.1, 0.2, 0.0 and 0.1 adjustments on met1 to met4 (``global_route_r5.txt``,
``global_route_r6.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - met1
     - met2
     - met3
     - met4
     - Total overflow
   * - full-r3 (r3)
     - 12
     - 590
     - 54
     - 87
     - 743
   * - full-r5 (r5)
     - 0
     - 11
     - 21
     - 19
     - 51
   * - full-r5 (r6)
     - 0
     - 6
     - 21
     - 2
     - 29

The remaining overflows are single tiles at the SRAM pin edges. In r5 the antenna repair of the
global-route stage then stopped on them (GRT-0232: its own incremental route accepts no overflow),
so antennas are now repaired after detailed routing only.

Cause and fix: buffers kept from a spread placement
---------------------------------------------------

r5's placement missed core_clk by 1.73 ns at ss (ideal clocks, ``place_timing_ss_r5.txt``). The
worst path, into ``u_traj/product_high_s2``, carried 20 placement buffers on loads of 3 to 6 fF.
The timing-driven placer kept the resizer's changes from its first round, taken at an overflow of
0.63 with the cells still far apart (15,511 buffers). With ``GPL_KEEP_OVERFLOW = 0.3`` only the
second round's changes (overflow 0.19) stay:

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed cells
     - HPWL at the second round (um)
     - core_clk after placement (ns)
     - after the tree and repair (ns)
     - hold after repair (ns)
   * - r5
     - 119,148
     - 8.07e6
     - -1.73
     - -0.751 (30 endpoints)
     - +0.052 (289 buffers)
   * - r6
     - 113,469
     - 4.46e6
     - -0.68
     - -0.167 (3 endpoints)
     - +0.051 (43 buffers)

Placement and tree figures are the flow's estimates at ss (placement parasitics).
r6's worst path after placement is the trajectory unit's product carry chain
(``u_cfg_cdc_core/dst_shadow[34]`` to ``u_traj/product_high_s2[30]``), 40 gates of mostly nand2_1
at 0.15 to 0.35 ns each. It is 0.055 ns past the 5% (0.625 ns) that placement may miss.

.. image:: full-r5/placement_r6.png

Detailed routing
----------------

Violations after each iteration of the detailed router:

.. list-table::
   :header-rows: 1

   * - Variant
     - Iterations 0 to 4
     - Later
   * - r5
     - 82,798, 49,296, 45,578, 13,146, 6,718
     - 2,154 at iteration 14; stopped
   * - r6
     - 96,215, 64,672, 60,503, 21,913, 9,769
     - 145 at iteration 16, 0 at iteration 20

r5's violations sat in one place: 84% of them at x = 4,250 to 4,500 um, y = 500 to 700 um, the
crossbar (``u_xbar``), whose cells the placer had packed to 55 to 66% of each 50 um tile. r5 was
stopped there in favour of r6, whose crossbar routed.

After the first pass, antenna repair found 1,017 violations and inserted 2,288 diodes. The
router's next pass started again from 35,359 violations and came down to 13 after about 25
iterations, at 2 to 5 minutes each on one thread. All 13 lie in one spot of about 16 x 30 um at
bank 7's south-east corner (x = 3,605 to 3,621 um, y = 748 to 778 um), where the centre channel
opens into the east zone: met1 and met2 shorts between cells packed against the macro's corner
beside its port 1 pins (52 cells in 35 x 45 um, 18 of them taps) and the crossbar's bank data
nets that leave the channel there. The run was still in that pass when this record was written;
fill, GDS, the final netlist and the full sign-off run were not reached. A keep-out at the SRAM
corners that face the east zone is the next change.

Checks on r6's tree database
----------------------------

``signoff run --only structure,equiv,rtl,crossings,gatesim`` with ``4_cts.odb`` standing in for the
final database (``signoff_logic_r6cts.txt``): all five pass. gatesim ran the bench on the
synthesized netlist and on the tree's netlist, from three random starts and from all ones (24
items). equiv and rtl compare with scan_en and test_mode at 0.

``signoff run --early`` on ``4_cts.odb`` (``signoff_early_r6_cts.txt``): lock, constrained (19),
exceptions (3), sdc (22) and placement (taps) pass.

SRAM inputs after the tree (``scripts/sram_pin_slew.tcl``, ss, placement parasitics,
``sram_pin_slew_r6.txt``): 352 of 456 over 0.040 ns, worst 0.610 ns at
``u_history/u_bank4/u_sram/din0[19]`` (finding B1 open).

Clock tree
----------

``make check-clock-tree`` on r6's ``4_cts.odb`` (placement parasitics, ``clock_tree_cts_r6.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - ing_clk
     - cfg_clk
   * - ss
     - 8.838 / 2.996
     - 7.215 / 0.666
     - 1.884 / 0.189
   * - tt
     - 4.753 / 1.505
     - 3.923 / 0.392
     - 1.049 / 0.106
   * - ff
     - 3.145 / 0.982
     - 2.521 / 0.261
     - 0.688 / 0.063
   * - cap
     - 3.5 / 0.6
     - 3.0 / 0.5
     - 3.0 / 0.5

As in full-r3, not met. Two trials on r2's placement looked for a shorter tree. Without
``-repair_clock_nets`` the root line to the tree's centre was not buffered: core_clk's mean rose
from 8.1 to 10.0 ns. With clusters of 30 sinks within 120 um, the tree was one level shallower, but
the branch balancing needed more than its 40 delay cells and stopped (FLW-0942). Neither was kept.
