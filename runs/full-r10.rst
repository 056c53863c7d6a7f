Run full-r10: placement trial e2 routed (variant e2)
====================================================

Variant e2 of ``place-e1.rst`` (flow of commit ef4a314 with ``RSMP_TRAJ_OUTPUTS = 1``, now the
default since commit a039ed9; RTL of commit 3c74e4e), routed by the flow's own stages:
``make do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` at 12 threads
(``NUM_CORES=12``), started at 13:10 from the global-route database of ``place-e2``. No sign-off
figure of e2 exists: its antenna rounds were stopped (below).

First detailed route
--------------------

The router's violations after each pass (``build/flow/logs/.../e2/5_2_route.log``), against r18
(r13's placement, same stage):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 10
     - 19
     - 25
     - 30 (last)
   * - e2
     - 80,401
     - 20,192
     - 2,521
     - 891
     - 367
     - 216
   * - r18
     - 102,204
     - 29,156
     - 1,860
     - 81
     - 26
     - 2

e2 starts with fewer violations (shorter wires, ``place-e1.rst``) but converges more slowly and
ends at 216. Every one of the 216 markers lies in the crossbar, in the centre channel between
x = 2,900 and 3,300 um and y = 500 and 700 um, on met1 (138) and met2 (78): 160 shorts and 56
spacing markers between u_xbar nets (``full-r10/route_markers_e2_first.txt``, from
``scripts/drc_markers.py``). The global route's 23 overflows lie in 11 gcells along the top
edge of the lower SRAM row (y = 489.9 to 496.8 um), as r18's did; six of them are at x = 3,022 to
3,319 um, just below the markers' area (``build/flow/reports/.../e2/congestion.rpt``). In e2's placement the
crossbar's 6,351 cells have their median at x = 3,043 um (``place-e2/unit_spread.txt``); the lanes
moved east (medians 3,917 to 4,566 um), and the crossbar's cells now sit in the channel between
banks 3 and 7 instead of spreading along it. The markers are read as pin access in a packed
area, which the global router's edge capacities see only at the SRAM edge.

Antenna rounds after detailed routing
-------------------------------------

The flow's rounds (``flow/drt_antennas.tcl``, ``RSMP_DRT_ANTENNA_ROUNDS = 3``). Round 1:
repair_antennas found 444 violations (with its 30% margin), put in 785 diodes and the stage
unrouted the 32 trunk nets; the router's passes went 15,776, 8,553, 5,195, 3,421 (pass 8), 1,590 (15), 837 (20), 549
(24), 508 (30, the last), so round 1 ends with more violations than the first route (216); its
route took 1 h 51 min, and check_antennas then found 35 nets. Round 2 found 76 nets with the
repair's margin and put in 255 diodes; it was stopped there, with round 3 not run: the two
rounds would not have ended within the machine's time, and round 1 had made the route worse.

Variant e4 takes e2's global-route database through the same route stages without the rounds
(``RSMP_DRT_ANTENNA_ROUNDS=0``, 12 threads), then to GDS and a sign-off run without --record, to
give routed timing figures of this placement. It was stopped in its first router passes (the
same as e2's: 80,401 and 59,263 violations), to give its cores to e7, which has the placement
setup repair (``full-r11.rst``). No routed timing figure of e2 exists.

The markers' area, measured (``scripts/window_density.tcl``, window x = 2,900 to 3,300 um,
y = 480 to 740 um; ``full-r10/crossbar_window.txt``):

.. list-table::
   :header-rows: 1

   * - Database
     - Cell area over row area
     - Crossbar cells in the window
     - Cells of other units
   * - e2, placed
     - 54.2%
     - 4,876
     - 4,383 (lanes 2,612, top 1,768)
   * - r13, placed
     - 46.0%
     - 52
     - 6,906 (lanes 4,957, top 1,794)
   * - e2, after global route's repair and diodes
     - 58.6%
     - 4,878
     - 4,980
   * - r18 (r13's placement), the same stage
     - 51.3%
     - 57
     - 7,964

The area is 7 points fuller in e2, and three cells in four that sit there are the crossbar's
multiplexers, which have more pins for their area than the lanes' arithmetic that filled it in
r13. That is read as the cause of the router's markers; no run has tested it yet.

What e2 shows
-------------

- The egress and trajectory-output steps give a placement with 20% less wire and core_clk as
  close to met at global route as r18 (``place-e1.rst``); the router then has a new hot spot at
  the crossbar, which the first route leaves at 216 markers and the first antenna round at about
  500.
- A clean route of this placement needs the crossbar's cells spread in the centre channel
  (placement padding on u_xbar's cells, or a density bound on the area), or a repair of the
  markers' spots. The ECO stage's
  spot repair (``ECO_DRC``: cells near each marker padded and free to move, the nets named
  routed again) cleared r15's 10 markers (variant r17); it has not been run on e2.

Placement trial e5: the crossbar's cells padded
-----------------------------------------------

e2's resized placement (``3_4_place_resized.odb``) legalized again with ``RSMP_XBAR_PAD = 1``
(commit bb875f3): flow/padding.tcl holds one free site on each side of each of the 6,351 crossbar
cells in every legalization (FLW-0916). Stages ``do-3_5_place_dp do-3_place do-3_place.sdc`` at 3
threads, then the tree and global route, which were running at this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - e5
     - e2
   * - legalization: average; largest displacement
     - 1.3 um; 210.3 um
     - 1.2 um; 210.3 um
   * - the markers' window: cell area over row area; crossbar cells in it
     - 54.1%; 4,859
     - 54.2%; 4,876
   * - core_clk after placement (``scripts/place_timing.tcl``, ss, ideal clocks)
     - -0.76 ns, u_traj/product_cross_b_s2[29]
     - -0.70 ns, the same endpoint
   * - ing_clk, the same report
     - +0.10 ns
     - +0.10 ns

The padding leaves the area as full as before and keeps the crossbar's cells from abutting, so
that their pins stand apart; whether that clears the router's markers is for a detailed route to
show. It costs 0.06 ns at placement. Excerpts: ``place-e5/place_timing.txt``,
``place-e5/crossbar_window.txt``.
