=====================================
Lane r7: the port band, stopped early
=====================================

Run r7 built the lane of the frozen RTL (fa4176e) with the flow of commit
bcbb37b, which gave the lane its port band: pins 0.528 um long on M4, and
routing blockages on M2 to M6 over the outer 0.288 um of the west edge, so
that the top's wires reach the pins there without meeting the lane's own.
The blockages went in with the pins, at the floorplan.

Global route could not place the ports' wires::

   M2              532960        126256           23.69%             3 /  0 / 42
   M4              584571        127975           21.89%             3 /  0 / 51
   Total          3076975        719679           23.39%             6 /  0 / 93
   [ERROR GRT-0116] Global routing finished with congestion.

Run r5, with the same placement flow and no band, had no overflow. The
global router counts a blockage against every track of the gcells it
touches, so the band took the whole first column of gcells on the
horizontal layers, where all 94 ports enter. The blockages now go in just
before detailed routing (``flow/rfib_lane/route_band.tcl``, a
``PRE_DETAIL_ROUTE_TCL`` hook), and ``final_pre.tcl`` takes them off again
before the final database and the abstract.

With that change (commit 54bda3f) r7 was started again from the
floorplan. Global route then had no overflow, and before its repairs the
worst setup slack was -114.0 ps (TNS -569.8 ps), close to run r5's
-93.1 ps. Run r8 (the lane's bank change of ea4a915 and the memories' early
clock at placement) reached global route soon after with -47.1 ps (TNS
-327.6 ps) on the same outline, and r7 was stopped in detailed routing to
give r8 the cores. Its layout was never finished, so nothing here was
signed off.
