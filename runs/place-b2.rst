Placement trial b2: the ingest FIFO held to the west zone
=========================================================

Variant b2, on the RTL of commit 3c74e4e, from r13's floorplan (``1_*`` and ``2_*`` copied from b1),
with ``RSMP_SRAM_DRIVERS = 1`` and ``RSMP_INGEST_ZONE = 1`` (``flow/ingest_zone.tcl``), 4 threads.
The aim: the ingest FIFO's 1,536 registers in the plan's west zone, so that the ing_clk write
enables stay local. In r15 they lay between x = 713 and 4,443 um (``scripts/unit_spread.tcl`` on
r18's placement, which has the same cause: 5,096 cells under ``u_ingest/u_fifo/``, median x =
1,672 um), and the enables missed setup by 0.247 ns at ss (r15's sign-off).

The step groups the 4,588 cells under ``u_ingest/u_fifo/`` in the netlist of the floorplan into one
placement region (odb dbRegion and dbGroup). The global placer honours it: it placed the group
in its own region.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Region
     - Result
   * - 1
     - the whole west zone, x = 10 to 690 um, full height (the FIFO fills 17% of it)
     - global placement and repair finished; detailed placement failed (DPL-0034) on 528 cells:
       the legalizer keeps cells outside a group out of its region, and these (the output port
       registers beside the west pins, 112 of them in u_regs, the scan-out buffers, repair
       buffers) had no legal site within its reach of 500 sites and 100 rows
   * - 2
     - the zone's east part, x = 350 to 690 um, full height (the FIFO fills 35% of it)
     - global placement stopped on divergence (GPL-0307) in its timing-driven pass

Both attempts stopped before a placed database, so there is no timing figure. The global
placer lets other cells into a region and the legalizer then has to move them out of it; no
setting of this flow keeps them out during global placement. The step stays off
(``RSMP_INGEST_ZONE = 0``) and the FIFO's spread stays an open item, with the ing_clk miss that
it causes.
