Placement trial b1: SRAM input drivers and registers beside their pins (finding B1)
===================================================================================

Variant b1, on the RTL of commit 3c74e4e, from r13's floorplan (``1_*`` and ``2_*`` copied), with
the flow of this commit and ``flow/sram_registers.tcl`` switched on (what ``RSMP_SRAM_DRIVERS = 1``
now does). Placement only, 4 threads, beside r18's detailed route. Before global placement the step
gave 352 SRAM inputs a buf_16 of their own and fixed 720 cells beside the pins (the buffers, the
csb inverters and the registers); the other 104 inputs are tied to a constant.

First attempt: the buffers were held (dont_touch), and placement's repair_design stopped on
RSZ-3006 when it buffered a register's other load (the scan input of the next register) and met the
held buffer's input. A script then took the hold off the 352 buffers in ``3_3_place_gp.odb``, and
the stages from ``3_4_place_resized`` on ran again; the step no longer holds them. A first trial
on r13's floorplan, without the buffers (registers beside the pins only), was read with the same
script: every register-driven input stayed between 0.1 and 0.6 ns, since a flop's own output at ss
gave 0.30 ns into 12 fF and the csb inverter (inv_1) 0.42 ns.

.. list-table:: SRAM signal inputs at ss_100C_1v60, placement parasitics (``sram_slew.txt``)
   :header-rows: 1

   * - Placement
     - Over 0.040 ns
     - Worst
   * - r13 (flow without the step)
     - 352 of 456
     - 0.620 ns (bank 4's din0[19])
   * - b1
     - 352 of 456, all between 0.06 and 0.08 ns
     - 0.073 ns (bank 6's addr0[4])

No cell meets 0.040 ns there: the plan's review gives a buf_16 alone 44 to 46 ps, and the buffers
here see their register's slow edge and a few um of wire. The 352 would stay under
[[timing.macro_pin]]. These are placement estimates; no routed run has measured the step.

.. list-table:: Worst setup slack at ss, placement parasitics, ideal clocks (``place_timing.txt``)
   :header-rows: 1

   * - Group
     - b1
     - r13
   * - core_clk
     - -0.45 ns (u_lane3/u_farrow_q/c1_s1[9])
     - -0.68 ns (u_traj/product_high_s2[30])
   * - ing_clk
     - -0.26 ns (u_ingest/tdata_q[57], an ingest input)
     - +0.64 ns
   * - cfg_clk
     - +15.46 ns
     - +15.25 ns

The ingest input registers are moved beside their pins before the tree (``flow/input_registers.tcl``),
so the ing_clk figure of this stage is not the routed one. b1 has 113,167 cells after detailed
placement.

Tree and global route
---------------------

b1 then went on from its placement with the flow of commit 62f4ded (4 threads): taps matched to
5.910 ns (core) and 5.053 ns (ing) at ss. Global route against r18 (same floorplan and flow, r13's
placement without the step):

.. list-table::
   :header-rows: 1

   * - Figure
     - b1
     - r18
   * - overflow after the first route's congestion rounds
     - 340 (met1 83, met2 73, met3 159, met4 25)
     - 14
   * - routing demand; wire length
     - 897,458; 7,927,099 um
     - 822,726; 7,329,117 um
   * - antenna violations before repair; diodes
     - 2,243; about 7,100 in five rounds
     - 2,011; about 4,600 in five rounds
   * - setup at ss, global router's parasitics (``scripts/grt_timing.tcl``)
     - core_clk -0.25 ns, ing_clk -0.29 ns, the reset ports' bound -0.26 ns (u_rst_sync_core)
     - core_clk -0.14 ns, ing_clk +0.05 ns, bound +0.42 ns

With its registers beside the SRAM pins, every net into a register (data, enable, scan and the
tree's leaf) crosses to the SRAM edge instead of the one net from the register to the pin: demand
rose by 9% and the router overflowed at 340 places. No detailed route was started on b1, since
it overflows and misses timing. The step stays off in the flow.
