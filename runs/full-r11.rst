Run full-r11: placement trial e7 routed (variant e7)
====================================================

Variant e7 of ``place-e6.rst`` (e2's global placement with the placement setup repair, legalized
with ``RSMP_XBAR_PAD = 1``; RTL of commit 3c74e4e), through the flow's own stages:
``do-4_1_cts do-4_cts`` at 4 threads, ``do-5_1_grt`` at 8 threads with the flow of commit
7d3a0b3, then ``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` at 12
threads with ``RSMP_DRT_ANTENNA_ROUNDS = 0``. No sign-off figure: its sign-off run was stopped
after its first checks, to give the cores to the runs below.

Global route
------------

The first global route stopped in its closing placement check (DPL-0033): the antenna repair had
placed a diode beside u_xbar/lane_window[279] without the crossbar's padding. Commit 7d3a0b3
keeps the padding off from global route on; the second attempt passed. Figures from
``build/flow/logs/.../e7/5_1_grt.log``: 15 overflows, all in the row of gcells at the south SRAM
row's pin edge (e2: 23, e5: 20); setup after the tree's repair +0.002 ns and after the global
route's repair -0.057 ns (flow SDC, router's parasitics); hold +0.051 ns.

Detailed route
--------------

The router's violations after each pass, against e2 (run full-r10) and r18:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 10
     - 19
     - 25
     - 30 (last)
   * - e7
     - 86,281
     - 19,397
     - 2,413
     - 853
     - 389
     - 279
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

All 279 markers lie in the crossbar's window, x = 2,900 to 3,300 um, y = 500 to 700 um, on met1
(203) and met2 (76): 211 shorts and 68 spacing markers, most between u_xbar nets
(``full-r11/route_markers_e7.txt``). One free site each side of every crossbar cell did not
help: the window was as full as e2's (54.0% against 54.2%), so the padding only moved cells
within it. The padding is off by default again (commit 93292c9), and the cause is taken up in
trial e8 (``place-e8.rst``): the crossbar's select stage sat in the channel because its gather
registers did.
