==========================================
Lane main run: clock tree and global route
==========================================

This run took the lane with ``SEARCH_BINS`` = 4 and the per-bank write
select (RTL of commit fa4176e) from synthesis through global route, with
the flow of commit 4962f74.

Synthesis counted 26,428 cells (plan 22,000): ``hist_bank`` 9,456,
``hist_search`` 8,160, normalizers 5,569, ``state_store`` 635, binners
618, lane control and top 1,990. The outline follows from that cell area and
the 4:3 die::

   Lane outline: macros 12359 um2, cells 3732 um2, core 222.53 x 142.29 um, die 0 0 223.614 143.370
   Lane outline: top die 459.2 x 344.7 um, aspect 1.332

Clock tree
==========

The first tree hung the memory clock pins on the nearest register leaf,
55 to 90 um away, since the fakeram's clock pin is at the top of its pin
edge. The memories were then clocked about 100 ps after the flops, and they
need 50 ps of hold on every input::

   291.23 skew
   Inserted 5870 hold buffers
   [ERROR RSZ-0060] Max buffer count reached.

We turned the banks upside down (R180 and MX in place of MY and R0), still
four facing pairs, so their clock, enable and address pins face the logic
band. Each pair now has a BUFx12 beside its clock pins, at most two pins a
buffer, fed from the level of the tree that arrives about 100 ps ahead of
the median register. The memory inputs had 165 ps of setup to spare, which
pays for the early clock.

Global route
============

The first global route needed 21 extra iterations to clear overflow at the
mouths of the bank channels, and its detours left one write-data net with
64 fF and a path at -438 ps. The floorplan stage stores the layer
adjustments, so we set 0.10 on M4 to M6 just before global route and routed
the worst 10% of nets first.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - cell area (um2)
   * - placement, after repair (40 ps margin)
     - +59
     - 0
     - 
     - 
     - 3,900
   * - clock tree, CTS 4 (20 ps margin)
     - 0
     - 0
     - +7.5
     - 
     - 4,145
   * - global route 2, stock adjustments
     - -223.4
     - -242
     - +7.9
     - 0 after 21 extra iterations
     - 4,257
   * - global route 4, 0.10 on M4 to M6
     - +10.5
     - 0
     - +8.0
     - 0
     - 4,180

Register insertion delay was 257 / 354 / 384 ps (min, median, max) at SS
and 132 / 183 / 207 ps at FF, and register clock-pin slew at most 57 ps at
SS. Hold repair used only the kit's hold cells, 1,880 buffers at the tree
and 89 at global route.

Detailed route
==============

The first detailed route went from 12,825 violations to 6 in 41 iterations
and then stayed there, until the run was lost at 22:45. It was restarted
from the same global route with the iterations capped at 20, and ended with
18 markers, all of one kind::

   violation type: Rect Only
     srcs: net:cfg_clip_level[9]
     bbox = (0.0640, 17.1440) - (0.0960, 17.1840) on Layer M6

They sit at six west-edge port pins on M6 (``cfg_clip_level[9]``,
``cfg_zero_mode``, ``in_y[11]`` and three more), three markers a pin, where
the router's wire meets the pin shape at the die edge. The likely fix is to
put the lane's ports on M4 only, or to let them start one track inside the
edge. Fill, the final database, the GDS and the views for the top (one
corner a session, from ``constraints/rfib_lane_views.sdc``) were then
written.

The flow's own final report, with extracted parasitics and both corners
loaded, reads::

   tns max 0.00
   wns max 0.00
   worst slack max 22.14
   max slew violation count 156
   setup violation count 0
   hold violation count 0

.. image:: img/lane_final_main.png
   :width: 600

The picture shows the final lane with fill (orange), the histogram banks
along the north edge, the state macros at the pin end and the refresh
engine's logic in the west column.

The 156 slew violations, the 18 router markers and the sign-off command's
own timing are what the next run has to close. The function and project
groups of the lane's sign-off pass on this RTL (``--only
lock,design,bench,coverage,mutants,size``, 26,499 synthesized cells).
