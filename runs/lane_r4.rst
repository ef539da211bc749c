=====================================
Lane r4: routed, whole sign-off run
=====================================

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
