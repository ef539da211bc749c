==========================================
Clean runs c1 and c2: make signoff
==========================================

Both runs start from a fresh clone with an empty ``build/`` and run
``make signoff``: the lane to GDS and its views, the lane's whole
sign-off, the top to GDS on those views, the top's whole sign-off,
``make views`` and ``make -k own-checks``. The RTL is that of lane r8
(ea4a915) and the flow that of top r10 (37fe9b0). Since lane r8 the lane's
margins at global route have changed to 40 ps of setup and 25 ps of hold,
so this is the first lane built with them.

Run c1
------

Run c1 used commit 05454ec. The lane went to GDS in 60 minutes at 8
threads with no overflow and no router violation, and its sign-off passed
every check but one::

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 4485.1, recorded as 4363.8 (within 87.3)
           fail setup_slack_ns: 0.021935, recorded as 0.057801 (within 0.02)
   SIGNOFF FAIL rfib_lane (not signed off): 27 passed; failed: record

``runs/signoff.csv`` still held lane r8's figures. The new margins moved
them: lane r8 kept more setup slack from global route and had 4,416 + 157
hold buffers, where c1 has 4,812 + 227 with the hold margin of 25 ps. A
whole run of c1's lane with ``--record`` then passed (27 checks, record not
compared), and the new figures landed as 5f29b89. Make had stopped at the
failed sign-off, so the rest of c1 was run by hand in the same clone: the
top to GDS (``make -C flow top-final``), the top's whole sign-off with
``--record`` (SIGNOFF PASS, 28 checks), landed as 73f76a8, then ``make
views`` and ``make -k own-checks``. The lock check had nothing to compare
in that clone's location, so it was not applicable in c1.

Run c2
------

Run c2 is ``make signoff`` again in a fresh clone, taken at 5f29b89 and
fast-forwarded to 73f76a8 while the lane was in detailed routing, before
any sign-off step. The commit between them changes only the top's rows of
``runs/signoff.csv``. The flow repeats exactly at its fixed thread count:
c2's lane databases after the tree and after routing, and its final
netlist and database, are byte for byte those of c1 (the GDS and SPEF
differ only in their date stamps). The same holds for the top's final
database and netlist, so every figure below is c2's as well as c1's.

Both sign-off runs inside ``make signoff`` passed, with the lock and record
checks applicable this time::

   SIGNOFF PASS rfib_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MANIFEST rfib_lane: 12 files, commit 73f76a837db2 clean, run .../build/lane/main
   MANIFEST rfib: 11 files, commit 73f76a837db2 clean, run .../build/top/main

One figure is not repeatable. The lane's mutant 15 (``active_valid``
inverted in one bank, recorded in runs/bench_mutants.rst as one that no run
can catch) was proved equivalent by the mutant check in c2 and in lane r8, and was
counted as a survivor in both lane runs of c1 and in the lane's release
run, on the same netlist. The lane's mutant score is therefore 28 or 27 of
30, against a bar of 26. We take the proof to be bounded in time, and have
not looked further into why it finishes in some runs only.

.. list-table:: Lane, SS setup and FF hold in ps
   :header-rows: 1

   * - figure
     - lane r8
     - lane c1 and c2
   * - global route before repair, setup
     - -47.1
     - -27.2
   * - hold buffers, tree + global route
     - 4,416 + 157
     - 4,812 + 227
   * - setup at sign-off
     - +57.8
     - +21.9 (``rst_n`` to the search engine's load gate enable)
   * - hold at sign-off
     - +13.0
     - +18.4
   * - cell area, um2
     - 4,363.8
     - 4,485.1
   * - power, mW
     - 83.58
     - 83.67
   * - IR drop VDD / VSS
     - 0.367% / 0.435%
     - 0.378% / 0.443%

.. list-table:: Top, SS setup and FF hold in ps
   :header-rows: 1

   * - figure
     - top r10
     - top c1 and c2
   * - tree, before and after repair
     - -8.5 / -36.8, +37.3 / +14.0
     - -152.4 / -35.6, +30.1 / +14.9
   * - global route, before and after repair
     - -57.2 / -49.8, +31.4 / +20.3
     - -15.8 / -37.2, +50.3 / +23.1
   * - hold buffers, tree + global route
     - 852 + 2,271
     - 838 + 2,177
   * - setup at sign-off
     - +19.2 (output ``scan_out[15]``)
     - +8.2 (core reset to a stream_out clock gate enable)
   * - hold at sign-off
     - +14.1
     - +13.1 (``s_axis_tdata[69]`` into stream_in)
   * - port skew SS / clock slew TT
     - 27.0 / 25.3
     - 33.7 / 29.2
   * - IR drop VDD / VSS
     - 1.045% / 1.082%
     - 1.044% / 1.083%
   * - power, mW
     - 353.98
     - 354.28

The top's worst setup path is now the core reset's release into the
enable of a stream_out clock gate, at +8.2 ps. The flow's final report gave
the same +8.19 ps, so the final extraction agrees with sign-off there.

.. image:: img/top_final_clean.png
   :width: 600

Own checks
----------

On c1's layouts (``make -k own-checks``), with the same results on c2's:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL and both netlists
     - pass: 0 unknown control outputs in 2 scenarios
   * - scan shift
     - pass: lane 4 chains, 4,180 flops; top 19 chains, 18,505 flops
   * - SLVT share
     - pass: 0.0% at both levels
   * - flat timing, func and shift, SS and FF
     - pass: setup +8.2 ps, hold +14.1 ps
   * - clock tree, top ``clk`` registers, SS / TT / FF
     - pass: 451.0 to 548.0 ps (skew 97.0), 347.7 to 419.9 (72.1),
       286.5 to 349.3 (62.8); lane 301.1 to 353.8 ps (52.7) at SS
   * - floorplan, lane placement and top placement
     - pass (lane utilization 51.3% at placement, channels 12.000 um, pins,
       macro rows and orientations); run by hand on c2 with ``make
       check-floorplan``, since the own-checks target of 73f76a8 left it out
   * - wire capacitance at global route
     - fail: lane 40.6% of 1,516 nets, top 28.5% of 1,704 nets within 10%
       (target 90%)
   * - stage margins
     - fail: lane setup losses 360.3, 276.3 and 41.1 ps at placement, tree
       and global route, global route 47.4 ps from sign-off; top 213.6,
       160.5 and 112.6 ps, global route 141.5 ps from sign-off, hold loss
       47.5 ps at global route

Release runs
------------

``signoff run --release`` ran at both levels in c2's clone, on its build,
each with its own ``--out``. The lane's started once ``make signoff`` had
written the lane's sign-off and views, while the top was being built, and
the top's after ``make views``::

   SIGNOFF PASS rfib_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports are marked as release runs, and nothing in them is open. The
project's own rows in ``signoff/pending`` (wire capacitance and stage
margins) carry no key of the command's, so they do not enter its verdict.

Unchecked or open
-----------------

The wire capacitance and stage margin checks fail, so the design is not
signed off although both levels give SIGNOFF PASS. Both stay in
``signoff/pending`` with three attempts each. The top's setup slack of
+8.2 ps is the smallest of any run so far.
