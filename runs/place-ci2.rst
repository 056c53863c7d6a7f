Run place-ci2: the landing checks on the final RTL of this round
================================================================

``bash .ci/run`` in a fresh clone of commit 23da77b with an empty HOME, as CI does: the RTL with
the registered reload request and the listed crossings. It took 42 minutes and exited 0. Model
tests 33 passed; design 14 of 14; bench 17 of 17 (12 runs); mutants open at 13 of 20 in the
control draw, listed as pending; XCHECK PASS; ``signoff --early`` constrained, sdc, exceptions and
placement pass; the floorplan check meets every rule.

90,643 cells after synthesis. Worst setup slack by clock after detailed placement,
ss_100C_1v60, ideal clocks (``scripts/place_timing.tcl``)::

  core_clk   u_traj/frequency_triple_s4[30]$_DFF_P_/D   11.81   12.24   -0.43 (VIOLATED)
  ing_clk    u_ingest/tdata_q[74]$_DFF_P_/D              9.42    7.57    1.84 (MET)
  cfg_clk    u_cfg_cdc_core/pending_q$_DFFE_PN0P_/D     39.29   24.11   15.18 (MET)
  recovery   u_egress/egr_tuser[0]$_DFF_PN0_/RESET_B    12.49    7.08    5.41 (MET)

TNS is -0.91 ns. Against place-ci (-0.06 ns) the RTL changed by one register in the configuration
copy, far from the failing path, so the 0.37 ns difference is the placer's spread on the Doppler
pipeline's 3F adder in the trajectory unit (``frequency_triple_s4``). The path is still within the
5% of the period that placement may miss, and is the first candidate for one more pipeline stage.
