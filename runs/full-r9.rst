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

The trunk now has 3 segments from each root gate to the strip's centre (FLW-0944 in the tree
stage's log). The run was in its tree stage, 8 threads, when this record was written; it has no
result here. The ECO stage (``make eco``) is for what is left after it, in a few hundred nets.
