Clock tree trial c1: a shallower tree below the taps (insertion caps)
=====================================================================

The plan caps insertion at 3.5 ns for core_clk and 3.0 ns for ing_clk at every corner. Run
full-r9 (r18) measured 5.955 and 5.642 ns at ss after routing. A clock path of r18 at ss, read on
sign-off's extraction without derates (core_clk, a lane 3 register behind tap 4):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Delay at ss (ns)
   * - port and port buffer
     - clkbuf_8
     - 0.240
   * - root gate
     - sdlclkp_4
     - 0.300
   * - trunk to the strip's centre, then the east spine
     - 4 clkbuf_16 (trunk0 to trunk2, spine_e)
     - 2.082
   * - tap matching cells and the tap
     - 4 clkbuf_4, clkbuf_16
     - 1.280
   * - the tree builder's tree below the tap
     - 5 clkbuf_16 (clkbuf_regs, levels 0, 2, 3, leaf)
     - 1.728

The far taps (0 and 7) carry no matching cell and set the insertion: the trunk and spine reach
them through six clkbuf_16, each 0.39 to 0.61 ns at ss for 0.8 to 1.0 mm of double-width met3
(loads 0.17 to 0.21 pF). From the root gate at the west edge, every far tap lies about 4.7 mm of
wire away, whether the trunk runs east in one line or splits at the centre as it does here.

Trial c1 shortened the part below the taps, the one part not set by the wire length. Variant c1,
from r18's placement (``3_place.odb`` copied), flow of this record's commit with
``RSMP_CTS_CLUSTER_SIZE = 30``, ``RSMP_CTS_CLUSTER_UM = 150`` and ``RSMP_SRAM_CLOCK_LATE = 1``,
4 threads, tree step only:

- clusters of up to 30 registers within 150 um (the tree builder's own search had chosen 30 and
  50 um): tap 7's 1,479 sinks fell from 168 clusters to 59, and the tree's depth below a tap
  from 3 to 4 levels to 2 to 3;
- the SRAM clock pins off the tap nets during the tree (`flow/sram_clock_pins.tcl`), so that the
  builder does not put the registers behind a clkbuf_regs buffer of their own, and back on the
  taps after matching.

Figures of the tree step at ss, placement estimate (R x1.33, C x1.08), no derates
(``make check-clock-tree CHECK_ODB=.../4_cts.odb``; ``clock-c1/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (tree step)
     - c1
   * - core_clk insertion, max / mean
     - 6.328 / 5.857 ns
     - 7.273 / 6.330 ns
   * - core_clk skew
     - 0.692 ns
     - 1.528 ns
   * - ing_clk insertion, max / mean
     - 5.869 / 5.408 ns
     - 5.860 / 5.237 ns
   * - ing_clk skew
     - 0.552 ns
     - 0.790 ns
   * - taps matched to (the flow's estimate, with derates)
     - core 5.940, ing 5.469 ns
     - core 5.987, ing 5.287 ns
   * - delay cells before the SRAM clock pins
     - 0
     - 6 on each of the 16 pins (the most the step gives), 4.8 to 5.0 ns raised to 6.3 to 6.7 ns

Larger clusters load each leaf buffer more, so the fewer levels came with slower leaves, and the
leaf buffers that the flow adds for clock pins over 0.2 ns (``flow/clock_fixes.tcl``) added a
level back on the slowest groups. The SRAM pins, now on the taps, arrived 1.5 ns early and took
the step's six delay cells each. c1 is worse on core_clk in every figure and was not carried on;
both settings stay at 0 in the flow.

Attempts at the insertion caps so far: the tree builder alone (run full-r7: 8.6 ns at ss), the
trunk with a tap per slab (runs full-r8 and full-r9: 5.955 ns at ss after routing, r18), and this
trial. What limits the figure is the trunk: about 3.1 ns at ss from the root gate to a far tap
through six repeaters, against the plan's 2.2 ns, before any tree below the tap.
