==============================================
Top run5: 4:3 die, clock tree and global route
==============================================

Run5 built the top from the RTL of commit fa4176e and the flow of commit
72436b4, with the lanes as hardened blocks taken from an abstract of the
lane's clock-tree stage (build/lane/main ``4_cts``), since the routed lane
was not ready. The die comes from the lane outline: 459.3 x 344.8 um,
aspect 1.332.

What the earlier runs (run1 to run4) taught:

* A lane view written before the lane has a clock tree gave its clock pin
  1.77 pF, every lane flop on one net, and the tree builder inserted 1,505
  delay buffers to match it. Until the lane has a tree, its clock pin now
  gets a buffer's input load.
* The router found no access point for one pin of every lane::

     [ERROR DRT-0073] No access point for u_lane2/cfg_clip_level[0] (rfib_lane).

  It is always the first connected pin of the lane in LEF order, whatever
  its place or name, and it passes once M4 to M6 are left free 0.2 um deep
  along the port edge. The top's copy of the lane LEF opens that strip
  (``flow/rfib/lane_edge.py``). It still has to be checked against the
  routed lane's own wires in the strip.
* Scan hops of a nearest-neighbour tour ran straight across a lane on M3,
  where the lane leaves no capacity, and FastRoute never took them up to
  M7. Chains are now walked region by region down the channels, and the two
  functional nets that crossed a lane are buffered at the foot of the
  vertical channel and at the crossing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - placement, ideal clock
     - +63.4
     - 0
     - -7.1
     - 
   * - clock tree, after repair
     - +30.1
     - 0
     - +14.2
     - 
   * - global route, before repair
     - -73.9
     - -1,153
     - -61.6
     - 0
   * - global route, after repair
     - +18.0
     - 0
     - +2.4
     - 0

Hold fell from +14 ps at the clock tree to -62 ps at global route, mostly
on ``stream_out``, because the routed clock nets changed the gated
branches' latencies, and the 15 ps clock-tree margin did not cover it. The
stage margins (setup 50, 30 and 10 ps, hold 15 and 10 ps) are placeholders
until they are measured against sign-off.

Against the lane's clock-tree view the lane clock pins arrived at 274 to
312 ps, plus 240 ps inside the lane, and the top's registers at 473 to
663 ps (mean about 510 ps).

.. image:: img/top_place_run5.png
   :width: 600

Detailed routing reached 532 violations after its second pass and was
stopped to wait for the routed lane's views, so there is no GDS and no
sign-off run of the top. Fast-corner hold at sign-off, IR drop and flat
timing were not run.
