Run place-ci: the landing checks in a clean clone
=================================================

``bash .ci/run`` ran in a fresh clone of commit eb1cd3b with an empty HOME, as CI does. The RTL
and flow of that commit are those of commit 37ffd11; later commits changed the bench, the model's
vectors and the documents only. The run took 42 minutes and exited 0.

===================================  ==========================================================
Step                                 Result
===================================  ==========================================================
model tests (pytest)                 33 passed
signoff lock, design, bench          design 14 of 14, bench 17 of 17 (12 runs)
signoff mutants                      open: control draw 11 of 20 (bar 14), listed as pending
four-state check (Icarus)            XCHECK PASS
flow through detailed placement      90,651 cells after synthesis, 104,646 placed (52,037 taps)
signoff --early on 3_place.odb       constrained, sdc, exceptions and placement pass
floorplan check                      all rules met, starting utilization 46.12%
===================================  ==========================================================

Worst setup slack by clock after detailed placement, ss_100C_1v60, ideal clocks
(``scripts/place_timing.tcl``)::

  core_clk   u_traj/frequency_triple_s4[31]$_DFF_P_/D   11.80   11.86   -0.06 (VIOLATED)
  ing_clk    u_ingest/tdata_q[80]$_DFF_P_/D              9.37    7.67    1.70 (MET)
  cfg_clk    u_cfg_cdc_core/pending_q$_DFFE_PN0P_/D     39.43   23.76   15.67 (MET)
  recovery   u_egress/egr_tuser[3]$_DFF_PN0_/RESET_B    12.46    7.02    5.44 (MET)

The run differs from place-base in the RTL of the control crossings only, and the worst core_clk
endpoint moved from the pointer's read enable to the Doppler pipeline, both within 0.15 ns of the
period. SRAM inputs (``scripts/sram_pin_slew.tcl``): 352 of 456 over 0.040 ns, worst 0.473 ns at
``u_history/u_bank7/u_sram/addr1[7]``. The mutant figure is that of commit eb1cd3b; the bench of
37ffd11 catches 13 of 20.
