Clock tree trial c2: trunk matching over both branches (finding B2)
====================================================================

Run full-r13's f1 left ing_clk's free-running branch 0.423 ns after its latest gated tap at the
tree step (FLW-0948), since ``flow/trunk_match.tcl`` matches every tap to the latest *gated* tap
and never slows a tap down. Since the RTL of a40f9fd the free branch has 148 sinks (the ingest
input register and the stop controller's catch window), and it is the late one. f1's ECOs mended
it cell by cell (``eco/f4_fixes.tcl``, fix 1: delay cells in front of the six gated taps). Trial
c2 tries the same mend as a flow step, for a new full run: the target of the matching is the
latest tap of either branch.

Variant g1 (trial c2), in a clone of commit a1aee57 with ``runs/clock-c2/trunk_match_both.patch``
applied (the one change: the target over ``[concat [taps $gated] [taps $free]]``). It starts from
the rebuilt f1's ``3_place.odb`` (``make release``, see ``full-r13.rst``; 1_*, 2_* and 3_* copied),
and runs the ORFS stages ``do-4_1_cts do-4_cts do-5_1_grt`` at 4 threads. The rest of the flow is
this commit's, so, unlike f1, the tree step also gives the foreign reset synchronizers' data
pins their delay cells (``RSMP_FOREIGN_INPUTS = 1``).

Tree step (FLW-0948 and FLW-0950 in ``4_1_cts.log``; ss, placement estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuilt f1
     - g1
   * - ing_clk taps matched to
     - 4.885 ns (latest gated tap)
     - 5.308 ns (the free tap)
   * - ing_clk delay cells in front of the gated taps 0 to 5
     - 0, 0, 0, 3, 2, 3
     - 2, 2, 2, 5, 5, 5
   * - ing_clk free tap against the target
     - 0.423 ns late
     - 0.000 ns
   * - core_clk
     - taps matched to 5.904 ns
     - the same cells and target (the free taps were early)

The project's clock-tree check on each ``4_cts.odb`` at ss, placement estimate (``CORNER=ss``, no
SPEF; ``clock-c2/clock_tree_f1_cts.txt``, ``clock-c2/clock_tree_c2_cts.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - rebuilt f1
     - g1
   * - ing_clk gated / free mean
     - 4.785 / 5.261
     - 5.247 / 5.261
   * - ing_clk skew
     - 0.636
     - 0.527 (the gated branch's own spread, 5.158 to 5.686)
   * - ing_clk insertion
     - 5.329
     - 5.686
   * - core_clk gated / free mean; skew
     - 5.820 / 5.950; 0.649
     - 5.821 / 5.941; 0.649

Global route (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuilt f1
     - g1
   * - overflow, first route (met2, met3, met4)
     - 22 (6, 11, 5)
     - 16 (6, 5, 5); the tenth iteration's report lists 8 cells, all in the row y = 489.9 to
       496.8 um
   * - wire
     - 5,438,366 um
     - 5,437,413 um
   * - setup at ss after the stage's repair
     - -0.156 ns, 17 endpoints
     - -0.004 ns, 1 endpoint (u_traj/product_high_s2[31])
   * - hold repair
     - 11 buffers, -0.490 ns left at u_rst_sync_core_ing's first stage
     - 4 buffers, met (+0.053 ns)
   * - cells (no tap cells) after the stage; diodes among them
     - 117,205; 4,854
     - 117,210; 4,912

What it shows: the flow's matching with the target over both branches puts ing_clk's branch
means within 0.014 ns of each other at the tree step, as f1's ECO did by hand, for 0.357 ns more
insertion at the latest sink. The hold miss at u_rst_sync_core_ing is gone because of the
foreign-input step, not the matching. The lower overflow and the better setup at global route
come with a different tree and different repairs, and this one trial does not separate their
causes; the overflows still lie where f1's do (``full-r13.rst``). The cell count does not change.
Not carried on past global route: the change is for the next full run, and it is not in the flow
(flow/trunk_match.tcl is one of f1's inputs, which ``make release`` rebuilds f7 from).
