=========================================
Top r7: routed with the routed lane views
=========================================

Run r7 builds the top of RTL fa4176e with the flow of commit 6ec1dfd from
the placement of run r6, whose floorplan put the M8 straps every 10 um per
rail at the offset that lands them alike on all four lanes (design review
C4), and whose placement used an abstract of lane r2's placement (the same
pins, M7 straps and outline as the final lane). From the clock tree on, the
lanes are timed by the views of routed lane r4, written one corner a
session, and the final GDS merges routed lane r6.

Run r6 first took the clock tree with the main run's lane views, since r4
was not yet routed. With a 50 ps hold margin at the tree, 3,125 endpoints
violated and hold repair stopped at its buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3411 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stuck endpoint was a scan hop into stream_out's gated branches
(``u_stream_out/stage_valid[2]/SI``), which setup leaves no room to pad by
50 ps. The tree keeps 15 ps again. The second r6 attempt then met timing at
the tree, but the main run's views put the lane's clock up to 9 ps earlier
than r4's (``max_clock_tree_path`` 299.6 against 308.5 ps at SS, 198.4
against 204.3 ps at FF), so r6 was stopped in detailed route and r7 took
its placement with r4's views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - placement, ideal clock
     - +58.1
     - -7.1
     - 
   * - clock tree, before repair
     - -78.9
     - -131.8
     - 
   * - clock tree, after repair
     - +33.2
     - +12.6
     - 1,585
   * - global route, before repair
     - -36.0
     - -70.4
     - 
   * - global route, after repair
     - +24.5
     - +8.9
     - 860

Global route had no overflow. Its repair took 30 minutes, nearly all of it
hold repair on the lane inputs (``u_lane0/in_y[10]``, ``u_lane1/in_x[11]``),
where the top's flops on the early branches of the register tree meet the
lanes' later clocks.

The tree itself is poor. Before repair its register latencies ran from
411 ps (``u_stream_in``) to about 930 ps (``u_stream_out`` behind its gates)
at SS, and most of the hold buffers pad paths between the early and late
branches. A tree balanced across the gated branches, or the stream_out
gates moved to the root, is the next change to the top's clock tree.

Detailed route ended its 64 iterations with 5 violations, all at the west
edge, where ``s_axis_tdata`` pins on M6 meet the M6 supply straps of the
horizontal channel (y 190 to 196 um). The flow's final report on r4's views
put setup at +42.6 ps and hold at +3.2 ps.

.. image:: img/top_final_r7.png
   :width: 600

Fillers are drawn in the top's colour, so the picture shows the channels
and the south band filled. The placement of r6, which r7 kept, shows the
top's logic itself:

.. image:: img/top_place_r6.png
   :width: 600

Own checks on r7 with four r6 lanes
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``scripts/flat_timing.py``, both netlists and SPEFs)
     - pass: setup +19.2 ps (func SS), hold +2.9 ps (func and shift FF)
   * - scan shift through all 19 chains
     - pass: 18,505 flops
   * - four-state reset, top and lane netlists
     - pass: 0 unknown control outputs in 2 scenarios
   * - clock tree (``scripts/clock_tree.tcl``), SS / TT / FF
     - top clk flops 699.5 to 903.0 ps (skew 203.5), 546.8 to 693.7 (146.9),
       445.2 to 589.7 (144.5); ring_clk skew 29.8, 28.6, 28.5 ps; lane clk
       skew 58.6, 56.0, 53.8 ps
   * - SLVT share
     - pass: 0.0% (10,568 RVT, 3,665 LVT)
   * - wire capacitance at global route
     - fail: 26.6% of 1,663 nets within 10% of extraction (target 90%)
   * - stage margins
     - fail: setup losses 374.4, 178.9 and 52.6 ps at placement, tree and
       global route, global route 70.2 ps from sign-off (targets 80 and 30)

Flat timing agrees with the sign-off run below within a few picoseconds on
hold (+2.9 ps flat against -1.9 ps on the port path that sign-off adds).

Sign-off
--------

The whole run (``signoff run signoff/rfib.toml -D work=build/top/r7 -D
lane=build/lane/r6 -D views=build/top/lane_top/lane_views_r6 -j 7
--record``) read the lane views of r6::

   PASS  bench, gatesim, equiv, rtl, coverage, mutants, power, ir, placement, grid, corners, ...
   PASS  ir     drop/VDD: 1.3537 % (at most 2), 8.53 mV at u_spectrum_buffer/g_buffer[2].u_sram/u_macro
                drop/VSS: 1.9963 % (at most 2), 12.6 mV at u_spectrum_buffer/g_buffer[1].u_sram/u_macro
   FAIL  slack  hold/func/FF: -0.001864 ns (at least 0), scan_in[17] to u_stream_in/lane_data[78]$_DFF_P_/SI
   FAIL  clocks port_skew/func/SS/clk: 0.092996 ns (at most 0.05), u_stream_out/out_user[4]$_SDFF_PN0_/CLK
                slew/func/TT: 104.18 ps (at most 60), u_config_sync/bank[5]$_DFFE_PP_/CLK; 80 of 1799 pins over
   FAIL  electrical slew/func/SS: 1 pins over; worst u_stream_out/_09958_/B 0.3201 ns (at most 0.32)
   FAIL  macros lef/rfib_lane: 10 differences from the LEF that the layout was made with
   FAIL  lvs    shorts: 13 shorts: VDD to s_axis_tdata[56], the inside of u_lane2 to u_ring_node/net2064 ...,
                lane_x[38] to lane_x[39], lane_out_valid[2] to lane_x[24] ...
   FAIL  routing rules/Metal_Spacing/M6: 4, rules/Short/M6: 1, at the west edge, y 190.3 to 196.0 um
   FAIL  drc    342 markers in 11 rules (M5.S.1 198, M4.AUX.3 52, ...), on 322 of the die's 1,610 windows
   FAIL  levels rfib_lane: no run of its own has judged this GDS
   figures: setup_slack_ns=0.049152 hold_slack_ns=-0.001864 power_mw=18.949 die_area_um2=1.5835e+05
   SIGNOFF FAIL rfib (not signed off): 21 passed; failed: macros, routing, drc, lvs, slack, clocks,
   electrical, levels

The levels check ran while the lane's second whole run was rewriting its
report. Run again on its own (``--only levels``) it passes, since the lane's
run passed on this GDS and RTL. The whole top run was not repeated.

Causes and fixes for the next pass:

* The top's copy of the lane LEF (``flow/rfib/lane_edge.py``) leaves M4 to
  M6 free 0.2 um deep along each lane's port edge, so that the router can
  reach the lane pins. The routed lane has its own wires in that strip, so
  the top's wires there short to them (lvs) and break spacing (drc, most
  markers at x 223.5 and 235.7 um near the crossing). The lane should keep
  a routing blockage along its port edge outside the pins, and the top's
  copy should open only the pins' own access.
* The top's input pins on M6 at the west edge meet the M6 supply straps of
  the horizontal channel. The pins there belong on M4, as in the lane.
* The top was placed with the abstract of lane r2's placement. Its pins,
  size and M7 straps equal the routed lane's, but its obstruction layers do
  not (macros lef/rfib_lane).
* The clock tree leaves stream_out's output registers about 93 ps after
  the mean of the port registers, and the ring's configuration bank behind
  its gate without a buffer (clock slew 104 ps at TT).
* One scan input path (``scan_in[17]`` into the first flop of chain 17)
  misses hold by 1.9 ps at FF, and one pin is 0.1 ps over the slew limit.

drc ran on 322 of the die's 1,610 windows. A ``--seed`` run would draw
others, and none was made.

Run r7 took its lane views from three runs: the placement from an
abstract of lane r2, the clock tree and routing from lane r4's views, and
the GDS and the sign-off views from lane r6. The lanes' pins, outline and
M7 straps are equal in all three, and the clock insertion of r4 and r6
differs by 2.4 ps at SS. ``make signoff`` from a clean checkout builds the
lane first and gives the top the final lane's views from the start, and
its top will differ from this run's in detail. It has not been run end to
end in this pass.
