Placement trial b3: a buffer beside each SRAM input, registers left to the placer (finding B1)
=============================================================================================

Variant b3, on the RTL of commit 3c74e4e, from r13's floorplan (``1_*`` and ``2_*`` copied from b1),
with the flow of commit aae6b99 and ``RSMP_SRAM_DRIVERS = 2``, 5 threads. The step gave 352 SRAM
inputs a buf_16 of their own and fixed only those buffers beside the pins; the registers and the
csb inverters were left to the placer. Trial b1, which fixed the registers beside the pins too,
overflowed at 340 places at global route (``place-b1.rst``). 113,485 cells after detailed
placement (b1: 113,167).

.. list-table:: Placement figures at ss_100C_1v60, placement parasitics (``place-b3/``)
   :header-rows: 1

   * - Figure
     - b3
     - b1
     - r13 (no step)
   * - SRAM inputs over 0.040 ns
     - 352 of 456, all between 0.06 and 0.08 ns; worst 0.074 ns (bank 5's din0[18])
     - 352, between 0.06 and 0.08 ns; worst 0.073 ns
     - 352, worst 0.620 ns
   * - core_clk setup, ideal clocks
     - -1.03 ns (u_traj/position[26] to u_traj/read_enable[7])
     - -0.45 ns
     - -0.68 ns
   * - ing_clk setup
     - +0.72 ns
     - -0.26 ns
     - +0.64 ns
   * - cfg_clk setup
     - +15.58 ns
     - +15.46 ns
     - +15.25 ns

The buffers alone give the SRAM pins the same transitions as in b1: the buffer's output slew
does not depend on where its register sits. The worst core_clk path shows the cost: the
read_enable register of bank 7 was pulled towards its buffer, and the path from the trajectory
unit's position crosses the strip through 13 buffers (about 3.6 ns). Placement trial
place-base read the same kind of path (position to read_enable[2]) and named the fix: compute
each bank's enable beside its bank. The tree and global route of b3 followed (5 threads, flow of commit aae6b99): taps matched to
5.960 ns (core) at ss. Global route's first route, against b1 and r18 on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - b3
     - b1
     - r18
   * - overflow after the first route's congestion rounds
     - 23 (met2 7, met3 13, met4 3)
     - 340
     - 14
   * - routing demand; wire length
     - 763,280; 6,844,234 um
     - 897,458; 7,927,099 um
     - 822,726; 7,329,117 um

With the registers left to the placer, the buffers cost no routing: demand is 7% below r18's.
Global route's repair was still running when this record was written (its timing repair at
-0.43 ns, u_traj's products), so there is no timing figure of the stage yet.
