Run full-r12: placement trial e8 routed (variant e8)
====================================================

Variant e8 of ``place-e8.rst`` (the crossbar's gather and select registers held at the east
zone's edge, the placement setup repair, the crossbar padded up to the tree; RTL of commit
3c74e4e), routed by the flow's own stages: ``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds`` at 8 threads with ``RSMP_DRT_ANTENNA_ROUNDS = 0``, from its
global-route database. The route was paused for 25 minutes while a CI dry run used the cores; its
run time was about 40 minutes.

Detailed route
--------------

The router's violations after each pass (``build/flow/logs/.../e8/5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 10
     - 19
     - 21
     - 30 (last)
   * - e8
     - 63,969
     - 7,351
     - 78
     - 1
     - 0 (the last pass)
     - -
   * - e7 (run full-r11)
     - 86,281
     - 19,397
     - 2,413
     - 853
     - 663
     - 279
   * - r18
     - 102,204
     - 29,156
     - 1,860
     - 81
     - -
     - 2

The router reached 0 violations at its 22nd pass, the first route of this floorplan to do so
(r18: 2, e2: 216, e7: 279). Wire: 4.16 m after detailed routing (e7: 4.57 m); 718,530 vias.
With the select stage in the east zone, the centre channel carries the bank data east and the
gather registers' hop, and no cluster of multiplexers.

With no antenna round, the router's own check found 211 nets over the antenna ratio
(``build/flow/reports/.../e8/drt_antennas.log``; r18 had 272 before its ECO's rounds).

Pictures: ``full-r12/routed_e8.png`` (routed), ``full-r12/placement_e8.png`` (placement).

Sign-off
--------

``signoff run signoff/rsmp.toml -D variant=e8 --out build/signoff/e8 -j 8`` (no --record) was
running at this record, beside the recording run of r24.
