Run cts-stock: the flow's own clock tree on place-base
======================================================

An exploration, not the plan's tree: ORFS's ``do-cts`` with its defaults on the place-base
database (4 threads, 183 s), to see where the stock tree stands before the project's trunk and
twin-gate balancing are written. The SDC was read again with propagated clocks and placement
parasitics at ss_100C_1v60 (without ``clock_tree_built``, so port budgets count from the clock
port, not from the mean arrival).

From ``build/flow/reports/sky130hd/rsmp/base/4_cts_final.rpt``::

  Clock core_clk
     7.64 source latency u_clkctl_core/gate_en$_SDFFE_PP1P_/CLK ^
    -2.21 target latency u_cg_core/u_cell/CLK ^
  Clock ing_clk
     5.15 source latency u_clkctl_ing/gate_en$_SDFFE_PP1P_/CLK ^
    -1.98 target latency u_cg_ing/u_cell/CLK ^

From the re-timed database::

  egr_tvalid (output)                     7.10   11.20   -4.10 (VIOLATED)
  core_clk period_min = 12.52 fmax = 79.90
  ing_clk period_min = 8.02 fmax = 124.73

Diagnosis. The stock tree does not balance the free-running branch (``u_cg_core_on``) against the
gated one: the stop controller's flops sit 7.6 ns down the free branch, the gate itself at 2.2 ns.
``egr_tvalid``, whose register is on the free branch at the east edge, then misses its 5 ns output
budget by 4.1 ns. This is finding B2 seen in the layout. Register-to-register paths inside core_clk
need 12.52 ns, 0.02 ns over the period, before any repair after the tree.

Next: the plan's clock structure (root and twin gates side by side at the west edge, a met4
trunk along the centre channel, at most two levels below), both branches balanced, then timing
repair after the tree as the flow's sign-off notes describe.
