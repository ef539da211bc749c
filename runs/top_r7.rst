=========================================
Top r7: routed with the routed lane views
=========================================

Run r7 builds the top of RTL fa4176e with the flow of commit «FLOW» from
the placement of run r6, whose floorplan put the M8 straps every 10 um per
rail at the offset that lands them alike on all four lanes (design review
C4), and whose placement used an abstract of lane r2's placement (the same
pins, M7 straps and outline as the final lane). From the clock tree on, the
lanes are timed by the views of routed lane r4, written one corner a
session, and the final GDS merges lane «LANE».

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
at SS, so most of the hold buffers pad paths between the early and late
branches. A tree balanced across the gated branches, or the stream_out
gates moved to the root, is the next change to the top's clock tree.
