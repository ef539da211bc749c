=========================================
Lane r8: the bank change, signed off
=========================================

Run r8 builds the lane of commit ea4a915, in which each histogram bank
registers its maintenance selects and takes the broadcast write data into
its own read register (runs/rtl_freeze.rst, design review R10 to R17), with
the flow of commit 6a6ffad. Against lane r6 the flow has three changes:

* the port band of run r7, with its blockages only in detailed routing
  (``flow/rfib_lane/route_band.tcl``), and an abstract of the lane's own
  shapes from ``write_abstract_lef`` (grown by one track pitch for top r8
  and r9, by four for top r10, runs/top_r8.rst);
* the memories' clock pins lead the registers by 90 ps in the flow's SDC
  until the tree is built, as the tree will place them
  (``LANE_MEMORY_CLOCK_LEAD``);
* nothing else; the threshold-swap stage still ran after routing.

Timing through the flow, setup and hold in ps at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - lane r5/r6 setup
     - lane r8 setup
     - lane r8 hold
     - hold buffers r5 / r8
   * - global route, before repair
     - -93.1
     - -47.1
     - +9.5
     - 
   * - clock tree, after repair
     - 0.0
     - 0.0
     - +18.5
     - 3,492 / 4,416
   * - global route, after repair
     - 0.0
     - 0.0
     - +19.6
     - 206 / 157
   * - extraction, before the swap stage
     - -44.9
     - +57.8
     - +14.3
     - 
   * - cells swapped to LVT
     - 14
     - 0
     - 
     - 

The read-return bus into the refresh engine, which lane r5 missed by 45 ps
after extraction, is no longer among the worst paths: the worst setup path
of r8 runs from ``rst_n`` to the refresh engine's clock gate enable. The
swap stage found nothing to do and has been taken out of the flow. The
bank change costs hold buffers at the clock tree (924 more than r5), since
the banks' read registers now take the engine's write data on short paths.

Detailed routing ended with no violation. The abstract has no obstruction
within 0.32 um of the west edge on M2 to M6, and each pin is 0.528 um long,
so the top reaches the outer half of every pin.

Sign-off
--------

``signoff run signoff/rfib_lane.toml -D work=build/lane/l2 -j 6 --record``::

   PASS  slack        setup/func/SS 0.057801 ns, rst_n to u_search/u_load_gate/u_icg/ENA
                      hold/func/FF 0.013038 ns, scan_in[1] to u_search/u_window/centre_offset[12]/SI
   PASS  ir           drop/VDD 0.36698 % (at most 1), drop/VSS 0.4354 % (at most 1)
   PASS  clocks       port skew 20.4 ps at SS, clock pin slew 22.2 ps at TT
   PASS  mutants      28 of 30 caught, control 18 of 20
   PASS  drc, lvs, routing, macros, equiv, gatesim, bench, coverage, power (83.58 mW)
   PASS  goals        die 31,998 um2 (at most 32,100)
   SIGNOFF PASS rfib_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's work folder is ``build/lane/l2``. Its views for the top were
written by ``make -C flow lane-views`` into ``build/handoff/rfib_lane``.
