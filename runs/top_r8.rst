=========================================================
Top r8 to r10: the lane's own abstract and a planned tree
=========================================================

Runs r8 to r10 build the top from synthesis with routed lane r8 throughout:
its abstract (``build/handoff/rfib_lane/rfib_lane.lef``, written by
``write_abstract_lef`` and read as it is), its Liberty at each corner, and
its GDS. Against top r7 the flow has four changes, each
aimed at a class of r7's sign-off failures.

Lane abstract and pin access
----------------------------

Top r7 read its own copy of an earlier lane's LEF with a 0.2 um strip
opened along the port edge, and its wires landed on the lane's wires there
(lvs 13 shorts, drc 342 markers, macros ``lef/rfib_lane``). The lane now
keeps its wiring out of the outer 0.288 um of its west edge, where its pins,
0.528 um long, reach from the channel (runs/lane_r7.rst, runs/lane_r8.rst),
and the top reads the routed lane's abstract unmodified from synthesis to
sign-off. The top's s_axis pins moved from M4 and M6 to M4 only, off the
horizontal channel's M6 straps.

A planned clock tree
--------------------

``flow/rfib/clock_tree.tcl`` runs after the tree builder and settles the
tree from the floorplan:

* ``clk`` enters at the north mouth of the vertical channel. The tree
  builder gets only the top's registers and clock gates, since the lanes
  and the spectrum buffers are taken off the clock net before it runs
  (``cts_pre.tcl``). With the lanes on its macro tree, r7's builder reached
  them at 500 ps and held the register tree back with 19 delay buffers.
* The four lane clock pins lie within 24 um of the centre of the crossing.
  One buffer there, fed straight from the port, drives a buffer beside each
  pin, and delay buffers in front of it put the pins ahead of the top's
  registers by the lanes' own insertion delay, read from the slow view
  (302.4 ps for lane r8).
* The clock gates of stream_out and the spectrum buffer stand with their
  registers in the south band. Each gate's branch and the register tree are
  brought to one mean arrival with delay buffers in front of the gate or the
  register tree's root. That puts the s_axis registers (stream_in, ungated)
  and the m_axis registers (stream_out, behind gate 5) together.
* Leaf buffers that the builder left at their branch point are moved beside
  their registers, and leaves of the register tree that come more than 30 ps
  late hang on the nearest gate's clock instead. Drivers whose clock pins
  see more than 50 ps at SS are sized up or split, which keeps them under
  the 60 ps limit at TT.

Until the tree is built, the flow's SDC gives the lanes' clock pins the same
lead (-302.4 ps), so ideal-clock timing sees the paths into and out of the
lanes as the tree will make them.

Grid for the lanes' current
---------------------------

Top r7's power and IR checks gave the lanes no power, since its ``levels``
check found no lane run to take it from. With the lanes' 83 mW each, our own
estimate (``scripts/ir_estimate.tcl`` on r7's layout) rose from 0.80% and
1.05% to 1.44% and 1.94% (VDD and VSS). The M8 straps went from 1.6 to 2 um
and the M9 straps from 2.4 um every 20 um to 2 um every 10 um per rail (the
deck's maximum width), and each bump site is now a 16 um pad fed every 2 um
along its strap. The estimate then read 0.85% and 0.66%.

Run r8
------

.. list-table:: Timing through the flow, SS setup and FF hold in ps
   :header-rows: 1

   * - stage
     - r7 setup
     - r7 hold
     - r8 setup
     - r8 hold
   * - clock tree, before repair
     - -78.9
     - -131.8
     - -106.3
     - -33.2
   * - clock tree, after repair
     - +33.2
     - +12.6
     - +39.5
     - +15.0
   * - hold buffers at the tree
     - 1,585
     - 
     - 1,023
     - 
   * - global route, before repair
     - -36.0
     - -70.4
     - +15.4
     - +8.7
   * - hold buffers at global route
     - 860
     - 
     - 738
     - 
   * - flow's final report
     - +42.6
     - +3.2
     - +2.9
     - +1.2

Global route had no overflow. Detailed routing ended with one marker, an
M7 spacing between ``ring_clk`` and ``scan_out_18_buf_out`` at the north
edge (x 229.9, y 344.6): the pin placer had put the north pins one track
apart, so that the 130 s_axis pins would fit the west mouth, and the clock
net's non-default rule doubles its spacing.

The clock tree, measured by ``scripts/clock_tree.tcl`` on the final
netlists with their parasitics (register clock pins of ``clk``):

.. list-table::
   :header-rows: 1

   * - corner
     - r7 insertion (ps)
     - r7 skew
     - r8 insertion
     - r8 skew
   * - SS
     - 699.5 to 903.0
     - 203.5
     - 427.2 to 532.3
     - 105.1
   * - TT
     - 546.8 to 693.7
     - 146.9
     - 328.3 to 411.9
     - 83.5
   * - FF
     - 445.2 to 589.7
     - 144.5
     - 272.9 to 344.4
     - 71.4

A whole sign-off of r8 (``--out build/signoff/rfib_r8``, not recorded) ran
with the pending list of r7. Electrical, slack, clocks, lvs and macros
failed only on their pending rows, each with "nothing fails under the
pending row": r7's slew pin, hold miss, port skew, clock slew, shorts and
LEF differences were gone. The ir check passed with each lane counted at
the 83.58 mW of its own run.

Runs r9 and r10
---------------

Run r9 differed from r8 in the pins and the margins. The pin script places
the 130 s_axis pins itself, one on each M4 track of the west mouth, and the
placer puts the rest two tracks apart again. Global route keeps 50 ps of
setup and 30 ps of hold (r7 lost up to 52.6 ps and 17.7 ps from there to
sign-off). A first attempt stopped in the tree with EST-0104, when a driver
was split right after another was resized in the same round, and the
estimate is now refreshed before each split.

Meanwhile the routing check of r8's sign-off ran one strip of the die for
over an hour, where r7's whole check took 503 s. The router's own check of
a 30 um window over a lane took 61 s on r8's floorplan and 1 s on r7's. The
cause is the abstract: grown by one track pitch, the lane's LEF holds
748,000 rectangles in each of the four instances. Grown by four pitches it
holds 83,000, the same window takes 2 s, and the port band stays open to
0.32 um from the edge. Widths of the M8 and M9 straps made no difference
(55 to 61 s from 1.6 to 2 um). Run r9 was stopped in detailed routing and
r10 started from synthesis with the new abstract.

Run r10 went through without a stop. Global route had no overflow and
detailed routing ended with no violation.

.. list-table:: Timing through the flow, SS setup and FF hold in ps
   :header-rows: 1

   * - stage
     - r7
     - r8
     - r10
   * - clock tree, before repair
     - -78.9 / -131.8
     - -106.3 / -33.2
     - -8.5 / -36.8
   * - clock tree, after repair
     - +33.2 / +12.6
     - +39.5 / +15.0
     - +37.3 / +14.0
   * - hold buffers at the tree
     - 1,585
     - 1,023
     - 852
   * - global route, before repair
     - -36.0 / -70.4
     - +15.4 / +8.7
     - -57.2 / -49.8
   * - global route, after repair
     - +24.5 / +8.9
     - +15.4 / +15.5
     - +31.4 / +20.3
   * - hold buffers at global route
     - 860
     - 738
     - 2,271
   * - flow's final report
     - +42.6 / +3.2
     - +2.9 / +1.2
     - +23.4 / +14.1

The 30 ps hold margin at global route, against 20 ps in r8, costs 1,533
more hold buffers there, and global route started from a worse hold than
r8's (-49.8 against +8.7 ps).

.. image:: img/top_final_r10.png
   :width: 600

Own checks on top r10 with four lane r8 instances (``make -k own-checks
TOP_WORK=build/top/r10 LANE_WORK=build/lane/l2``):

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
     - pass: setup +55.7 ps, hold +14.1 ps
   * - clock tree, top ``clk`` registers, SS / TT / FF
     - 468.3 to 550.6 ps (skew 82.4), 352.9 to 423.2 (70.3), 289.1 to 352.3
       (63.1); ``ring_clk`` skew 20.5, 24.8 and 28.0 ps
   * - wire capacitance at global route
     - fail: lane r8 40.3% of 1,545 nets, top r10 30.6% of 1,708 nets
       within 10% (target 90%)
   * - stage margins
     - fail: top setup losses 359.3, 262.5 and 101.1 ps at placement, tree
       and global route; lane 335.0, 221.2 and 39.6 ps

Sign-off of r10
---------------

``signoff run signoff/rfib.toml -D work=build/top/r10 -D lane=build/lane/l2
-j 8 --record``, with the lane's own whole run of lane r8 in
``build/signoff/rfib_lane``::

   PASS  slack        setup/func/SS 0.073267 ns, u_core_reset/stable to u_stream_out/g_gate[0].u_gate/u_icg/ENA
                      output_setup/func/SS 0.019193 ns, u_lane3/scan_out[3] to scan_out[15]
                      hold/func/FF 0.01412 ns, u_stream_out/out_data[30] to u_stream_out/paired[3][1]/SI
   PASS  clocks       port_skew/func/SS/clk 0.026989 ns (at most 0.05), 0 of 173 port registers over
                      slew/func/TT 25.275 ps (at most 60), 0 of 1799 pins over
   PASS  ir           drop/VDD 1.0448 %, drop/VSS 1.0822 % (at most 2), each lane at 83.58 mW
   PASS  electrical, lvs, routing, drc, macros, levels, power (353.98 mW), mutants (30 of 30, control 17 of 20)
   SIGNOFF PASS rfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against top r7, the classes of issue 8 now pass: lvs (13 shorts before),
drc (342 markers), routing (5 markers), macros (10 LEF differences), clocks
(port skew 93 to 99 ps and clock slew 104.2 ps before), slack (hold
-1.9 ps before) and electrical (one pin 0.1 ps over). The top's IR drop is
lower than r7's even with the lanes' 334 mW counted (1.045% and 1.082%
against 1.354% and 1.996% without them).

This is not yet the design's sign-off: lane r8 was built with the flow of
6a6ffad and the top with that of 37fe9b0 (whose lane views were written
again, with the abstract grown by four pitches, from lane r8's database),
and neither came from one clean ``make signoff``. The lane's margins have
since been set to its measured losses (394a6e8), so a clean run rebuilds a
slightly different lane.
