Run place-base: first placement on the designed floorplan
=========================================================

The full design (COEF_W 10) was synthesized, floorplanned and placed with the project's hooks at
8 threads. The excerpts are in ``place-base/excerpts.txt`` and the picture in
``place-base/placement.png``.

Cause and fix before this run. A first trial at COEF_W 12 with the platform's full-adder map gave
67,362 cells and -7.67 ns at ss_100C_1v60 after placement (run trial-map). The map turns the
pointer adder and the lane adders into ripple chains of ``fa`` and ``ha`` cells, 0.7 to 0.9 ns a
bit at the slow corner. Without the map, ABC builds the adders and the same RTL had about 3 ns to
spare at the netlist. With ``SYNTH_ARGS = -noabc`` as well the count rose to 142,875 cells, past
the synthesis size bar of 120,000, so that setting was dropped. COEF_W went from 12 to 10, the
accepted value nearest the planned 40,000 cells.

Result. 90,643 cells after synthesis and 104,820 placed (without 52,037 taps), against the plan's
40,000. The design is off its planned size, and COEF_W is already at its lowest accepted value.
The core is 4,997.4 x 1,248.5 um at 46.0% starting utilization; the centre channel is 287.3 um.
Worst setup slack at ss_100C_1v60 is -0.15 ns on one endpoint (TNS -0.15 ns), inside the 5% of the
period (-0.625 ns) that placement may miss. A trial global route has no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-map
     - place-base
   * - cells after synthesis
     - 67,362
     - 90,643
   * - worst setup slack, core_clk (ns)
     - -7.67
     - -0.15
   * - global route overflow
     - not run
     - 0

SRAM inputs (finding B1). ``scripts/sram_pin_slew.tcl`` on the placed database at ss_100C_1v60
with placement parasitics: 456 SRAM signal inputs, 352 over the macro's 0.040 ns limit, worst
0.481 ns at ``u_history/u_bank2/u_sram/csb1``. The flow repairs to the SDC's 0.5 ns limit only, and
the port-1 registers are not yet placed beside their pin groups, so B1 is not met.

Not done in this run: scan flop replacement (the slack above is without the scan mux), clock tree,
routing and hold repair. The failing path runs from ``u_traj/position[27]`` to
``u_traj/read_enable[2]``: 9.4 ns of logic and 2.5 ns of wire buffers, because the enable register
sits beside bank 2. Computing the per-bank enable inside the bank wrapper would remove it. The
lanes and the ingest FIFO spread into the centre channel; placement regions for the zones made
global placement squeeze the units over the SRAMs and detailed placement failed (DPL-0017), so
they were withdrawn.
