Esterhazy-RSMP channel strip: scan
==================================

Scan chain flush
----------------

The sign-off checks do not trace scan chains, so a gate-level flush test does. It reads a netlist
and the chain file that the stitch step writes (a line ``chain I DOMAIN LENGTH``, then the
registers in shift order) and simulates shift mode:

- ``scan_en`` and ``test_mode`` high, the three reset ports high, the functional inputs low;
- ``core_clk``, ``ing_clk`` and ``cfg_clk`` all at 40 ns, rising at 0, 10 and 20 ns of each period.
  ``scan_in`` changes and ``scan_out`` is sampled at 30 ns, after all three edges. A chain that
  passes from an earlier domain into a later one then loses a stage;
- every ``scan_in[i]`` gets its own stream at once: pseudo-random (xorshift32), then all ones, then
  alternating, each the longest chain + 64 cycles long (5,526 cycles in all for the chains below).

Per chain it reports the length in the chain file, the length seen, the bits that differ from
``scan_in`` delayed by the file's length (per pattern), and the unknown bits. The length seen is
measured, not assumed: it is the one delay at which the whole random segment comes back on
``scan_out``. A chain passes when the length seen equals the file's length and no bit differs or is
unknown. A chain missing from the chain file, a header whose length differs from the registers
listed under it, or a domain other than the plan's (chains 0 to 5 core, 6 ing, 7 cfg) fails the run.

The flush sees only the registers on each chain's path. A separate check therefore requires every
scan register (``sdf*``, ``sedf*``) of the netlist to be listed exactly once in the chain file, and
every listed name to be one of them.

Cell models: Yosys ``read_liberty`` of the typical ``sky130_fd_sc_hd`` view, a model of
``sky130_fd_sc_hd__sdlclkp_4`` (which ``read_liberty`` leaves out; it follows the cell's Liberty
state table), the project's SRAM model, and empty models for tap and fill cells. Any other cell
without a model stops the run.

Files and use:

=====================================  ==========================================================
File                                   Use
=====================================  ==========================================================
tests/scan_flush/run.sh                runner: ``NETLIST=path CHAINS=path [SIM=verilator|icarus]
                                       [OUT=folder] tests/scan_flush/run.sh``
tests/scan_flush/scan_flush_tb.sv      bench
tests/scan_flush/build_cells.sh        cell models for one netlist
tests/scan_flush/check_members.py      every scan register listed once
tests/scan_flush/write_netlist.tcl     netlist of a flow database (``openroad``)
tests/cases/scan_flush/run_cases.sh    the bad inputs below; passes only if each one fails as
                                       expected
tests/cases/scan_flush/break_chain.py  a netlist copy with one chain broken
=====================================  ==========================================================

Verilator is the default; it is two-state, so it cannot show an unknown on ``scan_out``.
``SIM=icarus`` runs the same bench four-state.

Results
~~~~~~~

Synthesized netlist with scan swapped in and stitched on made-up locations (8,548 scan registers,
all listed). Verilator 5.046, two threads: compile 100 s, simulation 1 s. Icarus 13, four-state:
compile 20 s, simulation 1,131 s. Both runs gave this table:

=====  ======  ============  =========  ===================  =======  ======
Chain  Domain  Length, file  Length     Differing bits       Unknown  Result
                             seen       (random, 1s, 1010)
=====  ======  ============  =========  ===================  =======  ======
0      core    1,082         1,082      0, 0, 0              0        pass
1      core    1,082         1,082      0, 0, 0              0        pass
2      core    1,082         1,082      0, 0, 0              0        pass
3      core    1,082         1,082      0, 0, 0              0        pass
4      core    1,082         1,082      0, 0, 0              0        pass
5      core    1,083         1,083      0, 0, 0              0        pass
6      ing     1,778         1,778      0, 0, 0              0        pass
7      cfg     277           277        0, 0, 0              0        pass
=====  ======  ============  =========  ===================  =======  ======

Placed netlist (variant r2, ``3_place.odb``, written by ``write_netlist.tcl``; 161,533 instances,
52,037 of them tap cells; 8,378 scan registers, all listed; 78 SCD inputs behind repair buffers).
Verilator, two threads: compile 96 s, simulation 1 s. Chains 0 to 7 have 1,053, 5 x 1,054, 1,778
and 277 registers; every chain's length seen equals its length in the chain file, no bit differed,
all eight pass. The same holds on the variant's database after global placement and stitch
(``3_3_place_gp.odb``).

Bad inputs, made from the synthesized netlist and its chain file by ``run_cases.sh`` (Verilator).
Each run fails, on the broken chain only:

==============  ==========================================  ==================================
Case            Change                                      Outcome
==============  ==========================================  ==================================
swap            registers 100 and 150 of chain 3 swap       chain 3 fails: length seen 1,032,
                their SCD nets                              927 random and 25 all-ones bits
                                                            differ; chains 0-2, 4-7 pass
cross           register 10 of chain 7 takes its SCD from   chain 7 fails: length seen none;
                chain 6's register 10 input                 others pass
open            register 500 of chain 2: SCD unconnected    chain 2 fails: length seen none;
                                                            others pass
missing_chain   chain 5 left out of the chain file          chain 5 fails; others pass
unstitched      one scan register added, its SCD tied low   all chains flush; the member check
                                                            fails the run
==============  ==========================================  ==================================

On the placed r2 netlist the five cases fail in the same way (swap: chain 3 seen at 1,004 of 1,054;
run_cases.sh, 8.5 minutes). On the synthesized netlist, the open case run four-state in Icarus
(simulation 854 s) also fails on chain 2 alone, with all 4,444 checked bits of ``scan_out[2]``
unknown.

The swap case shows why the random segment decides: shortened by an even 50 stages, chain 3 still
passes the alternating pattern. In the cross case, chain 7 gave chain 6's stream delayed by 276
cycles (measured once with the bench's correlation pointed at chain 6): 277 stages, less the one
lost where ``ing_clk`` hands over to ``cfg_clk`` 10 ns later.

Not covered
~~~~~~~~~~~

- Timing. The simulation has zero delay, so it does not check hold or setup along the chains, nor
  clock skew between registers of one chain: that is timing sign-off in mode shift.
- Capture. Only shift is simulated; ``scan_en`` low with ``test_mode`` high is not.
- Order. The length is measured; the order of registers within a chain is not traced, so a netlist
  whose chain visits the listed registers in another order, at the same length, passes.
- Domains in one direction only. A chain that passes from a later domain into an earlier one
  (cfg to ing or core, ing to core) shifts normally at these phases and is not caught.
- Unknowns under Verilator, which is two-state. Only the Icarus run checks them.
- Functional logic: the flush shows the shift path alone; stuck-at coverage needs patterns.
- The clock-gate model was checked against the Liberty state table by reading, not by a tool.
- One random stream (fixed seeds) and, under Verilator, one random start state (seed 1).
