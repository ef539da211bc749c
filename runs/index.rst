====
Runs
====

One row a run that decided something. Slack is at SS with OCV and
uncertainty, in ps. Area is standard-cell area in um2. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane run1
     - rfib_lane
     - RTL bd7f713, flow trial
     - placement
     - -494
     - 
     - 
     - 
     - 
     - 
     - :doc:`lane_place_trial`
   * - lane run9
     - rfib_lane
     - RTL d014a2c, flow 546079c
     - placement
     - -0.4 (-244 before repair)
     - -0.67
     - -4 (ideal clock)
     - 
     - 
     - 3,781
     - :doc:`lane_place_trial`
   * - top rtl6
     - rfib
     - RTL bd7f713, flow 546079c
     - placement
     - -198
     - -283
     - +1.3 (ideal clock)
     - 0 (trial global route)
     - 
     - 1,734
     - :doc:`top_place_trial`
   * - lane main
     - rfib_lane
     - RTL fa4176e, flow 4962f74
     - GDS, 18 router markers
     - +22.1 (flow's final report)
     - 0
     - met (flow's final report)
     - 0
     - 18
     - 4,180
     - :doc:`lane_main`
   * - lane rc copy
     - rfib_lane
     - RTL fa4176e, flow 4962f74
     - detailed route, extracted
     - -195.7 (extracted, SS)
     - 
     - +1.1 (FF)
     - 0
     - 0
     - 
     - :doc:`rc_correlation_lane`
   * - top run5
     - rfib
     - RTL fa4176e, flow 72436b4
     - detailed route, stopped at 532 violations
     - +18.0 (global route)
     - 0
     - +2.4 (global route)
     - 0
     - 532 (stopped)
     - about 2,000
     - :doc:`top_run5`
   * - lane main, sign-off timing and routing
     - rfib_lane
     - RTL fa4176e, flow 4962f74
     - sign-off, two groups
     - +22.1
     - 0
     - +0.7
     - 
     - 18
     - 
     - :doc:`lane_signoff_first`
   * - lane r2
     - rfib_lane
     - RTL fa4176e, flow 85b4103
     - global route, stopped congested (274 gcells)
     - 
     - 
     - +19.8 (clock tree)
     - 274 (extra iteration 25)
     - 
     - 
     - :doc:`lane_r2`
   * - lane r3
     - rfib_lane
     - RTL fa4176e, flow 3bb7731
     - global route, stopped congested (310 gcells)
     - 
     - 
     - +19.8 (clock tree)
     - 310 (extra iteration 15)
     - 
     - 
     - :doc:`lane_r2`
   * - lane r4
     - rfib_lane
     - RTL fa4176e, flow e6c35a6
     - GDS, whole sign-off (FAIL: slack, electrical)
     - -43.4 (sign-off)
     - -229.7
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 4,370
     - :doc:`lane_r4`
   * - lane r5
     - rfib_lane
     - RTL fa4176e, flow 0f0f9bb
     - GDS
     - -44.9 (flow's final report)
     - -200.6
     - +10.8 (flow)
     - 0
     - 0
     - 
     - :doc:`lane_r4`
   * - lane r6
     - rfib_lane
     - RTL fa4176e, flow b42b306
     - GDS, whole sign-off: SIGNOFF PASS
     - +28.0 (sign-off)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - 0
     - 4,422
     - :doc:`lane_r4`
   * - top r6
     - rfib
     - RTL fa4176e, flow 6ec1dfd
     - detailed route, stopped for r7
     - +11.3 (global route)
     - 0
     - +9.9 (global route)
     - 0
     - 
     - 
     - :doc:`top_r7`
   * - top r7
     - rfib
     - RTL fa4176e, flow 6ec1dfd
     - GDS, whole sign-off (see record)
     - +42.6 (flow's final report)
     - 0
     - -1.9 (sign-off, FF)
     - 0
     - 5 router markers
     - 
     - :doc:`top_r7`
   * - lane r7
     - rfib_lane
     - RTL fa4176e, flow bcbb37b, then 54bda3f
     - global route (93 overflows), again: detailed route, stopped for r8
     - -114.0 (global route, before repair)
     - -569.8
     - +10.5 (global route)
     - 93, then 0
     - 
     - 
     - :doc:`lane_r7`
   * - lane r8
     - rfib_lane
     - RTL ea4a915, flow 6a6ffad
     - GDS, whole sign-off: SIGNOFF PASS
     - +57.8 (sign-off)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 4,364
     - :doc:`lane_r8`
   * - top r8
     - rfib
     - RTL ea4a915, flow 739eae7, lane r8
     - GDS, whole sign-off without a record (see record)
     - +2.9 (flow's final report)
     - 0
     - +1.2 (flow's final report)
     - 0
     - 1 router marker
     - 
     - :doc:`top_r8`
   * - top r9
     - rfib
     - RTL ea4a915, flow ec67fb1, lane r8
     - detailed route, stopped for r10 (abstract too detailed for the checks)
     - +51.6 (global route)
     - 0
     - +24.8 (global route)
     - 0
     - 
     - 
     - :doc:`top_r8`
   * - top r10
     - rfib
     - RTL ea4a915, flow 37fe9b0, lane r8
     - GDS, whole sign-off: SIGNOFF PASS
     - +19.2 (sign-off)
     - 0
     - +14.1 (sign-off, FF)
     - 0
     - 0
     - 1,992
     - :doc:`top_r8`
   * - lane c1
     - rfib_lane
     - 05454ec (RTL ea4a915), make signoff
     - GDS, whole sign-off: record failed on lane r8's figures, then SIGNOFF PASS with ``--record``
     - +21.9 (sign-off)
     - 0
     - +18.4 (sign-off, FF)
     - 0
     - 0
     - 4,485
     - :doc:`clean_run`
   * - top c1
     - rfib
     - 05454ec, lane c1, by hand after make stopped
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +8.2 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - 0
     - 0
     - 1,984
     - :doc:`clean_run`
   * - lane c2
     - rfib_lane
     - 73f76a8, make signoff
     - GDS, whole sign-off: SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +18.4 (sign-off, FF)
     - 0
     - 0
     - 4,485
     - :doc:`clean_run`
   * - top c2
     - rfib
     - 73f76a8, lane c2, make signoff
     - GDS, whole sign-off: SIGNOFF PASS
     - +8.2 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - 0
     - 0
     - 1,984
     - :doc:`clean_run`
   * - lane t1
     - rfib_lane
     - working tree before 0c3957b, trial
     - global route, stopped in hold repair
     - -39.5 (global route, before repair)
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_1`
   * - top t1
     - rfib
     - working tree before 0c3957b, lane c2 views, the lane's RC table, trial
     - global route
     - +68.6 (global route)
     - 0
     - +27.4 (global route)
     - 0
     - 
     - 
     - :doc:`release_1_1`
   * - lane t2
     - rfib_lane
     - 0c3957b, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +2.4 (sign-off)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0
     - 4,648
     - :doc:`release_1_1`
   * - top t2
     - rfib
     - 0c3957b, lane t2, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +86.6 (sign-off)
     - 0
     - +18.8 (sign-off, FF)
     - 0
     - 0
     - 2,061
     - :doc:`release_1_1`
   * - lane c3
     - rfib_lane
     - 0f4468d to 5f90bbf, make signoff
     - GDS, whole sign-off: SIGNOFF PASS; release run SIGNOFF PASS
     - +2.4 (sign-off)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0
     - 4,648
     - :doc:`release_1_1`
   * - lane t4
     - rfib_lane
     - f9c2195, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +38.4 (sign-off)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - 0
     - 4,405
     - :doc:`release_1_2`
   * - top t4
     - rfib
     - f9c2195, lane t4, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +72.3 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 1,915
     - :doc:`release_1_2`
   * - lane c4
     - rfib_lane
     - f9c2195 to 6ef9da1, make signoff
     - GDS, whole sign-off: SIGNOFF PASS; release run at b72601e SIGNOFF PASS
     - +38.4 (sign-off)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - 0
     - 4,405
     - :doc:`release_1_2`
   * - top c4
     - rfib
     - f9c2195 to b72601e, lane c4, make signoff
     - GDS, whole sign-off: SIGNOFF PASS; release run at b72601e SIGNOFF PASS
     - +69.0 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 1,915
     - :doc:`release_1_2`
   * - top t5
     - rfib
     - b72601e with strict arrival order at the top, lane t4, trial
     - GDS, sign-off without ``--record``: SIGNOFF FAIL on levels and record only (copied lane)
     - +74.7 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 1,908
     - :doc:`release_1_2`
   * - lane t6
     - rfib_lane
     - e073928, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS; release run at 82eb4ef SIGNOFF PASS
     - +28.3 (sign-off)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 4,440
     - :doc:`release_1_3`
   * - top t6
     - rfib
     - d1aad20 from placement, lane t6, record run
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS; release run at 82eb4ef SIGNOFF PASS
     - +76.5 (sign-off)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 1,934
     - :doc:`release_1_3`
   * - lane t6 ECO
     - rfib_lane
     - lane t6 (e073928), ECO stage on a copy at a8716b4, trial
     - GDS of the ECO'd lane, ECO checks (a) to (c) pass, SIGNOFF PASS (27 checks, ``--record``)
     - +29.7 (sign-off, +28.3 before)
     - 0
     - +12.9 (own STA, FF)
     - 
     - 0 new
     - 4,440 (unchanged)
     - :doc:`eco_trial`
   * - lane e1
     - rfib_lane
     - c5's lane, first change file at 379f1f4's stage without the keep-out, trial
     - GDS of the ECO'd lane; the stage's window DRC and sign-off ``routing`` fail (one M3 corner spacing)
     -
     -
     -
     -
     - 1 new
     - 4,440 (unchanged)
     - :doc:`release_1_4`
   * - lane e7
     - rfib_lane
     - c5's lane, ``eco/rfib_lane_1_4.eco`` and stage of 379f1f4, trial
     - GDS of the ECO'd lane, two routing rounds, window DRC and wire check pass
     - +28.5 (sign-off, d2)
     - 0
     - +12.9 (sign-off, FF)
     -
     - 0 new
     - 4,440 (unchanged)
     - :doc:`release_1_4`
   * - lane c6
     - rfib_lane
     - a27b460, clean ``make signoff``, base and ECO
     - GDS of base and ECO'd lane, SIGNOFF PASS (30 checks)
     - +28.5 (sign-off)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 4,440
     - :doc:`release_1_4`
   * - lane t7
     - rfib_lane
     - d62f041 for the layout, sign-off at dd9c6ea
     - GDS of base and ECO'd lane, both byte for byte 1.4's; SIGNOFF PASS
       (30 checks, ``--release``) after a first sign-off that failed
       ``gatesim`` (R73)
     - +28.5 (sign-off)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 4,440
     - :doc:`release_1_5`
   * - top t7 first
     - rfib
     - 9d30fff
     - stopped in detailed route; its synthesized netlist failed
       ``gatesim`` (R73)
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_5`
   * - top t7
     - rfib
     - dd9c6ea
     - GDS, SIGNOFF PASS (29 checks, ``--record``)
     - +89.6 (sign-off)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0
     - 1,957
     - :doc:`release_1_5`
