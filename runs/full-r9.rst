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

Tree and global route, 8 threads
--------------------------------

- Trunk: 3 segments from each root gate to the strip's centre (FLW-0944). Tap matching put 60
  delay cells in front of early taps (54 in r10) and matched the taps to 5.940 ns (core) and
  5.469 ns (ing) at ss, against 5.482 and 5.242 ns in r10: the extra repeaters add about
  0.45 ns (core) and 0.23 ns (ing) of insertion in the placement estimate.
- Clock fixes after the tree: a clkbuf_8 on egr_tvalid's clock and one on the 7 ingest pins of
  ing_clk tap 0's leaf; 52 delay cells before the 16 SRAM clock pins, which now arrive within
  0.02 to 0.13 ns of their 5.866 ns target (latest register 6.316 ns, placement estimate).
- Hold repair after the tree started at -0.889 ns on the reset synchronizers' clear pins (r10:
  -0.727 ns) and inserted 204 hold buffers (r10: 184).
- Global route (``global_route_r13.txt``): 22 overflows in the first route (r10: 17).
  repair_design at 20% margins fixed 3,850 slew and 211 capacitance violations (2,206 buffers,
  3,334 resized; r10: 651 and 135 with 1,369 buffers). Setup repair from -1.286 to -0.155 ns
  (r10: -1.308 to -0.153 ns); 10 hold buffers. Antenna repair at 30% in five rounds: 2,034
  violations at first, 10 left on the guides (r10 at 20%: none left).
- ``scripts/grt_timing.tcl`` at ss: core_clk -0.28 ns (the trajectory unit's products), ing_clk
  +0.07 ns, 246 pins over the slew limit (r10: 547), 1 SRAM dout1 pin over capacitance (r10: 13).
- A new miss: the reset ports' 2 ns bound into the synchronizers' bypass gates is -1.20 ns
  (r10: +0.04 ns). Hold repair put two dlygate4sd3 cells (1.2 ns each at ss) on ing_rst_n,
  which the tree stage's repair started on (removal at the synchronizers, whose clocks now
  arrive later). Both delay cells sit on the stem that the clear pins and the bypass gates'
  inputs share (ing_rst_n, a delay cell, the input buffer input177, a delay cell, then buf_2
  place108826 with 8 loads), so the bound's path carries the removal's delay as well. In r10 the
  same repair started at -0.727 ns and left the bound +0.10 ns at sign-off. Read from the
  path, not yet tried: the removal delay belongs on the branch to the clear pins alone.

Detailed routing (14 threads), fill, the final report, GDS and sign-off were started after global
route and had not ended when this record was written; it has no routed figure here. The ECO
stage (``make eco``) is for what is left after it, in a few hundred nets.
