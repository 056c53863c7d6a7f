Run full-r7: antenna repair before detailed routing, GDS and the first full sign-off run
========================================================================================

Flow variants on the RTL of commit 3c74e4e, all starting from run full-r5's variant r6 (same
synthesis, floorplan, placement and clock tree):

- **r7**: r6's global route, then detailed routing with the router's passes ended at iteration 30
  and one antenna round after it. It repeated r6 exactly (8 threads: the same violation counts in
  each iteration, 0 after the first pass). It was stopped in its second pass once r8 had passed
  it; it was the fallback.
- **r8**: global route again with antenna repair at that stage (flow commit f29239b, settings of
  commit eaf6074), then detailed routing, one antenna round after it, fill, final report and GDS,
  6 threads. This is the variant of the first full sign-off run.
- **r9**: the ECO stage (``make eco ECO_FROM=r8 FLOW_VARIANT=r9``, ``flow/eco_timing.tcl``) on
  r8's routed database: repair_design, setup and hold repair on extracted parasitics, antenna
  rounds. See *ECO* below for how far it got.

Cause and fix: the stuck second routing pass
--------------------------------------------

In run full-r5 the router reached 0 violations in its first pass, then antenna repair after it put
2,288 diodes in at once and the second pass stuck at 13 violations beside bank 7. The nets there
are long repair-buffer wires that leave the centre channel at its east mouth, the bank 7 read data
registers and the crossbar's bank data. Antenna repair at global route had been dropped because
its incremental route stopped on the leftover overflow (GRT-0232); the command takes
``-allow_congestion``, which the flow does not pass. ``flow/grt_setup.tcl`` now adds it and a 20%
ratio margin. Global route then inserted 1,168 jumpers and 4,510 diodes in five rounds, and 2 pin
violations were left by the guides' estimate (``global_route_r8.txt``). Overflow is unchanged at
29, the same single tiles at the south row's top edge.

Detailed route of r8 (``detailed_route_r8.txt``): the first pass, with the diodes already placed,
reached 0 violations at its 22nd iteration. The antenna check then found 256 violations; 444 more
diodes went in, and the second pass reached 0 at its 16th iteration. 18 nets were still over the
antenna ratio after it, since the flow runs one round only. The whole stage took 2 h 44 min at 6
threads beside other runs.

Wire length 5,609,394 um, 816,247 vias.

.. image:: full-r7/routed_r8.png

Routed layout of r8 (the flow's final picture): met1 to met4 signal routing; the SRAMs in pink.

.. image:: full-r7/global_route_congestion_r8.png

Global router's congestion map of r8 (``scripts/layout_image.tcl`` with ``HEATMAP=Routing`` on
``5_1_grt.odb``). The SRAM areas read as full since met1 to met4 are closed there. The centre
channel carries the heaviest use; the east mouth of the centre channel and the two control zones
follow.

First full sign-off run
-----------------------

``signoff run signoff/rsmp.toml -D variant=r8 --out build/signoff/r8 -j 4``, both modes, all three
corners, 34 minutes. 24 checks pass: lock, design, size, structure, equiv, bench, coverage,
crossings, placement, grid, gatesim (synthesized and final netlists, 24 items), parasitics,
corners, macros, lvs, power, exceptions, constrained, sdc, rtl, routing, mutants, drc and goals.
Failed: antenna, slack, clocks, electrical, record, and ir, which could not run: its feed points
came from an older floorplan whose die was 2.6 um wider. With the feed points taken again from
r8's database (``make ir-sources``), ``--only power,ir`` passes (``build/signoff/r8-ir``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r8)
     - Limit
   * - setup, func, ss_100C_1v60
     - -1.152 ns, 205 of 20,300 endpoints (core_clk); ing_clk -0.707 ns at the ing_tdata inputs
     - 0
   * - output setup, func, ss
     - -0.265 ns at egr_tdata[24]
     - 0
   * - hold, func, ss / tt / ff
     - -0.597 / -0.190 / -0.201 ns (54 / 38 / 41 endpoints), mostly scan data inputs
     - 0
   * - removal, shift, ss / tt / ff
     - -1.571 / -0.631 / -0.496 ns, from the reset ports through the test_mode bypass
     - 0
   * - port skew, core_clk, func, ss / tt / ff
     - 2.014 / 1.122 / 0.744 ns
     - 0.5 ns
   * - clock-pin slew at tt
     - 342 ps, 150 of 8,434 pins
     - 150 ps
   * - slew, ss / tt / ff
     - 4,924 / 692 / 231 pins over, worst 3.277 ns at ss
     - 0.5 ns
   * - capacitance, ss
     - 61 pins over, worst 637 fF at the ing_clk root gate; SRAM dout1 up to 66 fF
     - Liberty's
   * - antenna
     - 18 nets, worst ratio 1,556.58
     - 400
   * - IR drop, typical corner, feed points at both ends of each met5 strap
     - 0.99% (17.84 mV on VSS, 17.58 mV on VDD), 241.7 mW
     - 5% (sign-off), 3% (plan)
   * - drc, lvs, routing
     - pass
     -

With the feed points corrected and a pending row for each failing item, ``signoff run
signoff/rsmp.toml -D variant=r8 --record --out build/signoff/r8-record -j 4`` ends SIGNOFF OPEN:
25 checks pass, antenna, slack, clocks and electrical are open, and the figures went to
``runs/signoff.csv``.

Worst path of each path group, per mode, corner and check: ``worst_paths_r8.txt``. Paths through
the SRAMs are estimates, since the macro has a typical view only.

.. image:: full-r7/ir_VDD_r8.png

Static IR drop on VDD (``scripts/ir_map.py`` on sign-off's ``ir/VDD.voltage.csv``, 10 um tiles,
blue none, red the worst 17.58 mV). The worst drop is mid-strip in the centre channel, farthest
from the feed points at both ends. VSS is alike (``ir_VSS_r8.png``).

Clock trees (``clock_tree_r8.txt``, ``make check-clock-tree`` with sign-off's extraction): core_clk
insertion 8.572 ns and skew 2.620 ns at ss (caps 3.5 and 0.6 ns), 4.682 / 1.330 ns at tt, skew
0.865 ns at ff; ing_clk 6.984 / 0.697 ns at ss; cfg_clk within its caps. The free-running branch
matches the gated branch's long trunk with 30 clkbuf_4 delay stages in a row.

SRAM inputs (finding B1, ``sram_pin_slew_r8.txt``, ss with extraction): 352 of 456 over 0.040 ns,
worst 1.263 ns at bank 0's din0[17].

Utilization (``make check-utilization``): starting 46.09%; final 23.54% of the free area (120,616
cells without fill, decap or tap, 933,082 um2).

ECO
---

The first two attempts stopped before routing and changed the stage:

- RSZ-0074: the resizer estimated changed nets from the guides in the database, which miss the
  diodes of the antenna round after detailed routing. The stage now estimates them from
  placement and reads the extraction again over that for every other net.
- GRT-0029: repair_design used the probe cell, whose output is on met5, since the stage read the
  Liberty files without the platform's dont-use list. The stage now takes the list from ORFS.

On extracted parasitics at ss (flow SDC), repair_design fixed 1,056 slew and 70 capacitance
violations (333 buffers, 645 resized), setup repair took core_clk from -1.154 to -0.228 ns (14
endpoints left, 217 buffers, 1,543 resized, 6 cloned), and hold repair inserted 67 buffers
(+0.032 ns), in the third attempt (log ``build/flow/eco/r9/eco_timing.log``).
6,237 nets changed; 5,619 routed nets lost their wires and went back to the router.

The router then took the 5,619 nets back in one pass and did not converge: 39,403 violations at
its first iteration, 202 at its 30th, where the stage ends the pass
(``build/flow/eco/r9/eco_route_drc.rpt``). They are li1 and met1 shorts (61 and 59), met1 and
li1 spacing (48) and mcon spacing and shorts (34), and most lie in the west control zone (x 0 to
500 um, y 750 to 1,250 um), where the new and resized cells were legalized among locked ones. The
stage's first antenna round then found 130 violations and inserted 256 diodes, and was routing
again when this record was written. So r9 has no final database yet and no sign-off figure.

What the ECO run shows: repair on extracted parasitics reaches core_clk -0.228 ns, but a change
of this size (6,237 nets) cannot go through an incremental route on this database. The next
attempts are to repair slew at the source, by repair_design after the tree and before global
route (the flow skips its repair at global route), so that the ECO is small, and to take the ECO
in rounds of a few hundred nets.
