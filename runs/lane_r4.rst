==================================================
Lanes r4 to r6: routed, whole sign-off runs
==================================================

Run r4 is the lane of RTL fa4176e with the flow of commit e6c35a6: M4 port
pins of minimum width, buffered scan outputs, 20 ps of hold margin, slew
repair 20% under the limit, and the grid that the IR estimate chose (runs
r2 and r3 in :doc:`lane_r2`). Global route converged as in the main run
(117 congested gcells after 5 extra iterations, 26 after 10, none at the
end), and detailed route reached zero violations. It took 62 minutes on
8 threads, 27 of them in detailed route.

.. image:: img/lane_final_r4.png
   :width: 600

Fillers are drawn in the lane's own colour. The eight banks stand in two
rows of pairs along the north edge, the state macros in the south-west, and
the ports on the west edge near the south-west corner.

Sign-off
--------

The whole run (``signoff run signoff/rfib_lane.toml -D work=build/lane/r4
-j 6 --record``) took 17 minutes and ended in SIGNOFF FAIL with 22 groups
passed::

   PASS  ir   drop/VSS: 0.38159 % (at most 1), 2.4 mV at clkbuf_memory_2
              drop/VDD: 0.36794 % (at most 1), 2.32 mV at clkbuf_memory_7
   FAIL  slack  setup/func/SS: -0.04343 ns (at least 0), return_bank[7]$_SDFFE_PN0P_/QN
                to u_search/load_word[65]$_DFF_P_/D; 8 of 9787 endpoints miss, by 0.2297 ns in all
   FAIL  electrical  slew/func/SS: 44 pins over; worst _1777_/B1 0.404 ns (at most 0.32)
   figures: power_mw=82.913 setup_slack_ns=-0.04343 hold_slack_ns=0.011442 cell_area_um2=4370.4

.. list-table:: Main run against r4
   :header-rows: 1

   * - item
     - main
     - r4
   * - routing (router markers at port pins)
     - 18
     - 0
   * - drc, M4.W.3 and M6.AUX.3 markers
     - 100
     - 0
   * - port_buffers
     - 3 scan outputs unbuffered
     - pass
   * - IR drop (VDD / VSS)
     - 2.57% / 2.57%
     - 0.37% / 0.38%
   * - slew pins over 320 ps at SS
     - 156, worst 463 ps
     - 44, worst 404 ps
   * - setup at SS
     - +22.1 ps
     - -43.4 ps
   * - hold at FF
     - +0.7 ps
     - +11.4 ps

The IR estimate had ranked the grid correctly but read it high (0.68% and
0.59%). The rows the pending list kept for routing, drc, ir and
port_buffers were removed, since sign-off reports that nothing fails under
them.

Setup misses on the read-return bus from the banks into the refresh
engine's load register, whose global route already lost 127 ps to sign-off
in the main run. The flow's last repair kept 10 ps at global route. The
slew misses sit on the same long bank nets, where global route saw at most
256 ps.

An ECO on the routed lane was tried as a hook after the fill step:
extraction, repair on those parasitics (120 buffers for slew, 16 resized
cells for setup, 4 hold buffers), legalization of the 200 new or changed
cells, incremental global route, then detailed route. Detailed route then
stopped with broken connectivity on 6,063 nets, most of them untouched,
and the hook was taken out of the flow. Run r5 instead starts again from
r4's clock tree database, with 60 ps of setup margin and slew repair 40%
under the limit at global route.

Run r5
------

Run r5 started from r4's clock tree database with the flow of commit
0f0f9bb: 60 ps of setup margin at global route and slew repair 40% under
the limit there. Global route inserted 640 buffers on 277 nets for slew,
57 for setup and 206 for hold, and the flow's last estimate met setup with
60 ps to spare. Extraction still put the same endpoint at -44.9 ps::

   u_search/load_word[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1210.73 1255.64  -44.91 (VIOLATED)
   u_search/load_word[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1212.29 1244.70  -32.42 (VIOLATED)

so global route misjudges this path by more than 100 ps. The path runs
from ``return_bank[7]`` through an INVx8 and four BUFx16f that broadcast
the bank select to the read-return multiplexer (fanouts of 20 to 43), then
an AO22x1 and an OR4x1 that each drive about 17 fF of wire across the band
into the refresh engine (122 and 141 ps). The slew misses were gone, and the
flow's own final report put the worst slew at 292 ps.

Run r6
------

Run r6 (flow of commit 4fafb9e) is r5 with its fill step run again, where a hook
(``flow/rfib_lane/vt_swap.tcl``) extracts the routed lane, swaps RVT cells
on failing setup paths for the LVT cell of the same size and footprint,
and undoes every swap if hold then fails. No wire changes::

   Vt swap round 1: setup -44.9 ps, hold 10.7 ps
   Vt swap round 2: setup 28.0 ps, hold 10.7 ps
   Vt swap: 14 cells to LVT, setup 28.0 ps, hold 10.7 ps

The lane's own checks on r6: scan shift passes through 4 chains of 4,180
flops, and the SLVT share is 0.0%.

.. image:: img/lane_final_r6.png
   :width: 600

Sign-off of r6
--------------

The first whole run on r6 failed only on the two pending rows for slack
and slew, under which nothing failed any longer. With those rows removed,
the second whole run (``signoff run signoff/rfib_lane.toml -D
work=build/lane/r6 -j 5 --record``, 21 minutes) passed::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=83.003 period_ns=1 setup_slack_ns=0.028017 hold_slack_ns=0.010749
            cell_area_um2=4421.5 core_area_um2=31664 die_area_um2=32060
   SIGNOFF PASS rfib_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first r6 layout had failed lvs (``gds/wires``: 142 wires missing from
the GDS), because extraction inside the hook's session reordered the
database's wires and the GDS writer dropped short segments of them. The
hook now applies its swaps to a fresh copy of the routed database, and
the GDS writer reports no joined paths.

drc ran on 69 of the lane's 345 windows, as the command chooses. A
``--seed`` run would draw others, and none was made.

Own checks on r6 alone: wire capacitance 41.1% of 1,660 nets within 10% of
extraction at global route (target 90%, fail), and stage losses of 306.9,
237.7 and 106.8 ps at placement, tree and global route against sign-off on
the worst 500 endpoints (targets 80 ps, and 30 ps at global route, fail).
Hold lost 23.1 and 11.6 ps. The clock tree script put the lane's flops at
307.0 to 365.6 ps at SS (skew 58.6 ps) and its memories at 238.4 to
260.7 ps.
