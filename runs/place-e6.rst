Placement trials e6 and e7: a setup repair at placement, then the crossbar padded
==================================================================================

Variant e6, on the RTL of commit 3c74e4e: e2's global placement (``1_*`` to ``3_3_*`` copied
from e2), resized by the flow of this record with ``RSMP_PLACE_REPAIR = 1``, 1 thread. Variant
e7: e6's resized placement (``3_4_place_resized.odb``) legalized again with ``RSMP_XBAR_PAD = 1``,
4 threads.

Why
---

The specification's placement target is core_clk at -0.625 ns or better at ss_100C_1v60 (5% of
12.5 ns). Trial e2 placed at -0.70 ns, trial e5 at -0.76 ns. The worst path of e2, read with
``scripts/place_timing.tcl``: u_cfg_cdc_core/dst_shadow[15] (the configuration's core-side copy
of the Doppler ratio) through four fanout buffers and the pointer loop's cross product into
u_traj/product_cross_b_s2[29]; two maj3_1 cells of the multiplier's carry-save tree take 0.97
and 0.93 ns. The flow's first timing repair runs after the clock tree, so nothing sized those
cells at placement.

``flow/place_repair.tcl`` runs after the resizer's design repair (``POST_RESIZE_TCL``) and before
detailed placement: ``repair_timing -setup -setup_margin 0 -skip_pin_swap`` on placement
parasitics, with ideal clocks and the flow's SDC (``flow/rsmp_flow.sdc``). It is on by default
from this record (``RSMP_PLACE_REPAIR ?= 1``).

Results
-------

.. list-table:: Placed database, ss_100C_1v60, func SDC, ideal clocks, placement parasitics (``place-e6/``)
   :header-rows: 1

   * - Figure
     - e2
     - e6
     - e7
   * - core_clk worst setup slack
     - -0.70 ns (u_traj/product_cross_b_s2[29])
     - -0.05 ns (u_traj/read_enable[0])
     - -0.06 ns (u_traj/read_enable[0])
   * - ing_clk worst setup slack
     - +0.10 ns
     - +0.10 ns
     - +0.10 ns
   * - cfg_clk worst setup slack
     - met
     - +14.84 ns
     - +14.84 ns
   * - cells that the placement repair resized
     - none
     - 51 (none inserted)
     - the same as e6
   * - crossbar window x 2,900-3,300, y 500-700 um, filled (``scripts/window_density.tcl``)
     - 54.2%
     - not measured
     - 54.0% (4,817 crossbar cells)
   * - time of the resize step
     - 5 min
     - 9 min
     - the same as e6

The flow's SDC leaves scan_en free, and in it the repair's worst endpoint was the egress reset
recovery at u_egress/egr_tuser[3]/RESET_B (-2.313 ns before, -2.089 ns after, FLW-0918): the
reset tree is built after placement (``flow/reset_branches.tcl``), so sizing can't mend it here.
In the func SDC that endpoint is met (+7.30 ns). The repair ended with 250 violating endpoints in
the flow's SDC (RSZ-0062), the worst of them this reset path.

The remaining worst core_clk path (e6 and e7): u_traj/position[26] through the pointer's
increment and the read-enable compare, then six wire buffers on the way to bank 0's
read-enable register.

e7 (padded) is the placement of the next full run: its tree and global route were running at
this record.
