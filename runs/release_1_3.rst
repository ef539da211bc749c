==============================================
Release 1.3: record run t6 and clean run c5
==============================================

Release 1.3 keeps the RTL, the locked bench and the locked limits of
release 1.0 and changes the flow and the base layers. Both levels carry
spare-cell clusters, placed and fixed after the power grid, so that a late
fix can be made in metal alone (doc/baseline.rst, "Spare cells"). The top
re-stitches its chains in strict arrival order (design review R37), the
re-stitch removes buffers by name (R38), the top's global route estimates
its clock nets with their own capacitance, and the lanes' scan outputs get
a repeater at the top (R39). The release commit is 82eb4ef.

Runs
====

All runs used 8 threads.

* **t6**, the record run, in a clone outside ``/work``, each level signed
  off with ``--record``. Its lane ran at e073928 and its top from placement
  on at d1aad20. The commits between them change only ``flow/rfib/`` (the
  top) and our own checks, and between d1aad20 and 82eb4ef no file that
  ``make signoff`` reads for the layouts changed (``git diff --stat d1aad20
  82eb4ef -- flow constraints rtl designs signoff Makefile`` lists only the
  new ``flow/common/eco.tcl`` and the ``eco-trial`` target). t6 got there
  in steps, each listed under "Faults found on the way".
* **c5**, ``make signoff`` in a fresh clone under ``/work`` with an empty
  ``build/`` linked to ``/var/cache``, started at 82eb4ef, which holds t6's
  figures in ``runs/signoff.csv``. It was neither pulled forward nor held.
* ``signoff run --release`` at both levels on t6's build, at 82eb4ef.
* CI (``.ci/run``) in a clean clone of ac907b0 with an empty HOME: 15
  passed, 0 failed, in 19 minutes on a machine shared with c5.

Faults found on the way
=======================

The first t6 lane crashed in the repair that follows the re-stitch
(SIGSEGV in ``rsz::RepairDesign::repairDriver``). Rerun in place, it crashed
again, stopped with ORD-2018 when the buffers were deleted in handle order,
and ran through when no buffer was deleted. The re-stitch destroyed idle
hop buffers in odb, and the resizer kept them in its driver list. It now
hands them to ``remove_buffers`` by name (R40). c3 and c4 ran the old code
without a crash, by chance of memory.

CI at bd7071e failed the lane gate: 1,430 spare supply pins were on no net,
because ``global_connect`` passes over don't-touch cells (R41). The top of
t6 then failed sign-off's grid and IR checks on the 32 supply pins of the
lanes' scan output buffers, for the same reason (R52). Both now get their
supplies before they are marked. The top's placement hook also needed
``estimate_parasitics`` before ``insert_buffer`` (EST-0104).

An independent reviewer read the spare-cell plan, its insertion and check,
the ECO stage and the top's flow changes while t6's lane was being placed,
and found F1 to F12 (R42 to R53). The fixes to the top's flow went in
before t6's top started, and the fixes to our own checks before c5.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - run
     - rfib_lane
     - rfib
   * - t6 (``--record``, lock not applicable outside ``/work``)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - t6's build, ``signoff run --release`` at 82eb4ef
     - SIGNOFF PASS, 29 checks, release
     - SIGNOFF PASS, 30 checks, release
   * - c5 (``make signoff``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

Repeatability
=============

The proof compares the final DEF and netlist of t6 and c5 byte for byte, and their GDS apart from the time stamps that the GDS writer puts into every BGNLIB and BGNSTR record (``scripts/compare_runs.py``, design review R55). For the lane, ``scripts/compare_runs.py`` on t6 and c5 gives::

   rfib_lane 6_final.def: same byte for byte, sha256 da45502055c66c5c da45502055c66c5c
   rfib_lane 6_final.v: same byte for byte, sha256 c9b649f06f88c664 c9b649f06f88c664
   rfib_lane 6_final.gds: same apart from the time stamps of 166 BGNLIB and BGNSTR records, sha256 c975ddd11c1c4482 c975ddd11c1c4482
   PASS compare_runs: rfib_lane: final DEF, netlist and GDS of the two runs are the same

For the top::

   rfib 6_final.def: same byte for byte, sha256 5df7b47e991727a2 5df7b47e991727a2
   rfib 6_final.v: same byte for byte, sha256 a79ed65377087ae5 a79ed65377087ae5
   rfib 6_final.gds: same apart from the time stamps of 194 BGNLIB and BGNSTR records, sha256 fa7685be392344c1 fa7685be392344c1
   PASS compare_runs: rfib: final DEF, netlist and GDS of the two runs are the same

So every layout figure of t6 is c5's, and the pictures of t6 show c5.

Results
=======

.. list-table:: Release 1.2 (c4) against 1.3 (t6)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - lane spares
     - none
     - 55 clusters, 715 cells, 72.2 um2 (1.63% of 4,440.3 um2)
   * - top spares
     - none
     - 29 clusters, 377 cells, 38.1 um2 (1.97% of 1,934.4 um2)
   * - lane utilization
     - 53.3%
     - 53.4%
   * - lane hold cells
     - 3,160
     - 3,050
   * - top hold cells
     - 2,251
     - 1,839 (bar 2,156)
   * - lane setup / hold at sign-off
     - +38.4 / +10.7 ps
     - +28.3 / +12.9 ps
   * - top setup / hold at sign-off
     - +69.0 / +8.2 ps
     - +76.5 / +13.0 ps (shift mode +3,709.1 ps)
   * - lane / top cell area
     - 4,404.6 / 1,914.6 um2
     - 4,440.3 / 1,934.4 um2
   * - lane / top power
     - 83.66 / 354.18 mW
     - 83.80 / 354.73 mW
   * - top global route, hold buffers added
     - 1,000 + 73
     - 562 + 79

Each kind of spare is counted by ``make check-spares``: INVx2, NAND2x1,
NOR2x1 and BUFx4f twice a cluster, AOI21x1, OAI21x1, DFFHQNx1, TIEHIx1 and
TIELOx1 once. In the lane every cell lies within 20.5 um (x plus y) of a
spare of each kind, against the plan's 25 um, and at the top within 44.7
um, against 50 um. The cell areas above include the spares.

.. list-table:: Hold cells in ``6_final.odb`` by the pin they protect (``scripts/hold_classes.tcl``)
   :header-rows: 1

   * - class
     - lane 1.2
     - lane 1.3
     - top 1.2
     - top 1.3
   * - scan input only
     - 2,103
     - 2,165
     - 864
     - 745
   * - flop data input
     - 187
     - 169
     - 121
     - 81
   * - memory or lane input
     - 0
     - 0
     - 100
     - 69
   * - combinational input ahead of a flop
     - 868
     - 713
     - 1,166
     - 944
   * - more than one of these
     - 2
     - 3
     - 0
     - 0
   * - all
     - 3,160
     - 3,050
     - 2,251
     - 1,839

Global-route hold cells
=======================

The top's level table (``flow/kit/rc_rfib.tcl``) fits signal nets well, but
on c4 it gave the 307 clock nets 33% more capacitance than extraction
(1,046.7 against 789.2 fF), and the 36 root and trunk nets that carry the
tree's double-spacing rule 59% more. Length, layers and resistance agreed
within 8%. Extraction finds less coupling on clock nets (38% of their
capacitance, against 62% on signal nets), and the estimator takes one
capacitance per um and layer for every net. At FF the estimate clocked the
top's flops 8 to 59 ps late, the lanes 12 ps and two spectrum buffers 54
ps, and global route repaired hold on paths whose capture clock only looked
late.

``flow/rfib/clock_parasitics.tcl`` estimates the clock nets once more with
a table of their own, c4's extracted capacitance over its estimate per
layer and class, and reads them back over the level's estimate before the
repair. On c4's ``4_cts.odb`` it took the estimate's clock capacitance from
+32.6% to +3.8% and the spread of arrival errors from 16.6 to 3.0 ps, and
global route added 791 + 67 hold buffers in place of 1,000 + 73. In t6 it
added 562 + 79. The clock tables were fitted on c4 and typed into the file,
and ``scripts/stage_margins.tcl`` still times global route with the level's
table (R49).

Misses
======

* **Lane setup** (R54). The lane signs off at +28.3 ps against 1.2's +38.4
  ps, which 1.3 had to keep. The worst class is still ``rst_n`` to the
  banks' ``active_valid`` registers. Its last net runs 113 um east to 21
  reset gates, the far gates see 178 ps of slew, and the spare clusters in
  the strip under the banks moved that placement. The ECO trial
  (:doc:`eco_trial`) split the net with two spares and gained 1.4 ps.
* **Top setup** (R39). The top signs off at +76.5 ps in the func mode,
  better than 1.2's +69.0 ps but short of 1.1's +86.6 ps. The worst path is
  still a lane's scan output to ``scan_out[11]``. A buffer at each lane pin
  (t6's second top) left 73 ps of wire and a 226 ps edge at the output
  buffer and gave +53.1 ps, and the repeater halfway gave +76.5 ps. The
  lane's own clock-to-``scan_out`` is 529 ps.

Own checks
==========

On t6's layouts, run from a clone of 82eb4ef, these pass: the floorplan
checks on the routed layouts (lane utilization 53.4%, and 253,471 signal
wire shapes at the top with none in the keep-out), the four-state reset
simulation of the RTL and of the netlists, scan shift (4,180 lane flops and
18,505 in all, every flop in the re-stitched order), the SLVT share (0.0%
at both levels), flat timing (+56.9 ps setup, +12.9 ps hold), the clock
tree at SS, TT and FF (4,192 lane and 18,570 top register clock pins
clocked, 55 and 249 spare flops left out), hold cells (3,050 and 1,839)
and spare cells. c5's ``make signoff`` ran the same own checks on its own
layouts, with the same results, after writing the hand-off views at a clean
82eb4ef::

   SIGNOFF PASS rfib_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MANIFEST rfib_lane: 14 files, commit 82eb4ef0896f clean, run /var/cache/rfib-c5/build/lane/main
   MANIFEST rfib: 13 files, commit 82eb4ef0896f clean, run /var/cache/rfib-c5/build/top/main

It took 2 hours 50 minutes, on a machine shared with the release runs, CI
and the ECO trial, and ended with make's error status, since the two own
checks below fail.

``wire_cap_check`` and ``stage_margins`` fail as in every release and stay
in ``signoff/pending``. On t6 the wire check finds 47.1% of 5,659 lane nets
and 42.2% of 2,076 top nets within 10% of extraction (46.5% and 40.0% in
c4). The setup losses at placement, tree and global route are 308.7, 290.6
and 33.0 ps in the lane and 348.3, 84.9 and 119.0 ps at the top, with global
route 49.1 and 119.0 ps from sign-off (c4: 205.5, 94.1, 25.7 and 39.3 ps,
398.3, 199.9, 94.4 and 94.4 ps). The lane's tree loss rose with the
reset class of R54. ``scripts/stage_margins.tcl`` times the top's global
route with the level's table, while its flow now repairs with the clock
nets' own estimate, so the top's global-route figure is not the estimate
that the repair saw (R49).
