Run full-r3: first pass through scan, clock trees and routing
===========================================================

Two flow variants on the RTL of commit 3c74e4e (trajectory 3F sum as F + 2F), 8 threads:

- **r2**: synthesis, floorplan and placement with the scan and port-register scripts of commit
  a96616b. Its flow SDC then still left ``test_mode`` free (changed in 5cb8c69; placement only
  sees it through timing-driven weights).
- **r3**: a copy of r2's ``3_place.odb``, then the clock tree, global and detailed routing with the
  scripts of commit 194413b, through ORFS's ``do-`` targets.

So ``make`` from a clean checkout does not give exactly these databases: it synthesizes and places
with the later flow SDC. The figures below name their stage.

Synthesis and placement (r2)
----------------------------

90,308 cells after synthesis (599,743 um2 without SRAMs); 109,488 placed cells without taps
(``scripts/check_utilization.tcl``); starting utilization 46.09%, 22.82% of the free area after
placement. Scan: 8,378 mux-D registers in eight chains (1,053, 1,054 x 5, 1,778 and 277), 56
synchronizer registers left plain; the chain-flush test passes all eight on the placed netlist.

Worst setup slack per group at ss_100C_1v60, ideal clocks (``scripts/place_timing.tcl``), from
``place_timing_ss.txt``::

  core_clk      u_traj/read_enable[3]     -0.21 ns
  ing_clk       u_ingest/tdata_q[83]      +1.34 ns
  cfg_clk       u_regs/doppler_offset[19] +15.50 ns
  asynchronous  u_egress/egr_tvalid reset +7.35 ns

core_clk is within the 5% (0.625 ns) that placement may miss; the 3F register that missed by
0.43 ns in run place-ci2 is gone. A trial global route at 0.2 on every layer overflowed at 22
places, all in the centre channel at x = 1,511 um beside the ingest FIFO.

.. image:: full-r3/placement.png

Clock trees (r3)
----------------

Root gates fixed beside their pins; a tree per branch net, the port registers (171 on core_clk,
97 on ing_clk) on trees of their own; root lines; then the balancing of ``flow/clock_balance.tcl``
(``cts_balance.txt``): gated and free branch means within 0.016 ns (core) and 0.027 ns (ing) at
the flow's slow estimate, port trees within 0.073 and 0.146 ns of their branch, the egr_tvalid
force register within 0.021 ns of the core mean. After the SDC was read again and timing
repaired: worst setup -0.071 ns (2 endpoints), hold +0.051 ns after 270 hold buffers.

Insertion and skew per branch (``make check-clock-tree`` on ``4_cts.odb``, placement parasitics,
``clock_tree_cts.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - ing_clk
     - cfg_clk
   * - ss
     - 8.115 / 2.847
     - 6.780 / 1.028
     - 1.764 / 0.127
   * - tt
     - 4.369 / 1.438
     - 3.725 / 0.634
     - 0.986 / 0.073
   * - ff
     - 2.906 / 0.956
     - 2.409 / 0.433
     - 0.648 / 0.044
   * - cap
     - 3.5 / 0.6
     - 3.0 / 0.5
     - 3.0 / 0.5

Not met. The core skew comes mostly from the sixteen SRAM clock pins, which the tree builder clocks
2.3 ns (ss) before the registers; that helps the SRAM read paths, and timing repair closed with
it. Registers alone spread 5.9 to 8.1 ns at ss. The tree is the tool's H-tree per net, not the
plan's met4 trunk along the centre channel: from the west root its root line runs 2.2 mm to the
strip's centre and the tree as far again, through up to 30 buffer levels.

Global route (r3)
-----------------

With 0.1, 0.2, 0.0 and 0.1 adjustments on met1 to met4 and 10 congestion rounds
(``global_route.txt``): 743 overflows left (met2 590, met4 87, met3 54, met1 12), passed to the
detailed router. Most lie over the south SRAM row between x = 1,750 and 2,750 um, on nets that the
router took across the macros (capacity 0). Two earlier settings, 0.6/0.45/0.2/0.15 (r2) and
0.3/0.3/0.15/0.1 (first r3 attempt), still had overflow after 30 rounds. The cause is in the
placement: lane cells sit in the 64 um strips between the south SRAM row and the core's edge (and
above the north row), and their nets to the centre channel run across the macros; for example
``u_lane3/u_rotator/i_y_low[6]`` at y = 65 um with its driver at y = 498 um.

The flow's later incremental routes stopped on the leftover overflow (GRT-0116), so
``flow/grt_setup.tcl`` passes ``-allow_congestion`` to them too. Antenna repair at global route
found 1,312 violations in its first round and inserted 713 jumpers and 2,708 diodes.

SRAM inputs after the tree (``scripts/sram_pin_slew.tcl``, ss_100C_1v60, placement parasitics):
352 of 456 over 0.040 ns, worst 0.646 ns at ``u_history/u_bank7/u_sram/addr0[6]`` (finding B1 open).

The run ended there: with ``-allow_congestion`` on the incremental routes, the second round of
antenna repair (667 violations left after the first) raised congestion until the incremental
route stopped with GRT-0232 ("routing congestion too high"), 35 minutes into the stage. Detailed
routing, fill, GDS and the full sign-off run were not reached. The flow now keeps two antenna
rounds at global route. Hard placement blockages over the strips beside the SRAM rows, tried next
(variant r4 and a clean-clone run), failed detailed placement's row check on 5,003 cells: the taps
that the tap step puts in those strips afterwards. They were taken out again.

``signoff run --early`` on r3's ``4_cts.odb`` (both modes, scan stitched, ideal clocks): lock,
sdc (22 items), constrained (19), exceptions (3) and placement (taps, 111,484 cells) pass.

Sign-off's logic checks on the netlist of ``4_cts.odb`` (``-D variant=r3cts``, where that
database stands in for the final one): structure, equiv, rtl and crossings pass (equiv and rtl
compare with scan_en and test_mode at 0; rtl rests on 20,000 random cycles for 4 of 26,224
compare points). A first attempt failed to read the netlist, since a clock line's net and buffer
shared a name; ``flow/clock_balance.tcl`` now names the nets apart, and r3's ``4_cts.odb`` had its
four nets renamed before routing.
