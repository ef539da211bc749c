==========
RTL freeze
==========

The RTL is frozen at commit fa4176e, the last commit that changed
``rtl/``, with the testbench of commit 4f6bf62. The runs of this pass
called for no further RTL change: both levels were routed from it, the
bench passes on RTL and on the synthesized and final lane netlists
(sign-off groups bench, gatesim, equiv and rtl pass on lane r6 and top r7), and coverage is
100% of lines and 98.8% of branches in the lane and 100% and 99.0% at the
top.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - figure
     - source
   * - lane die
     - 223.614 x 143.370 um, 32,060 um2
     - ``flow/rfib_lane/outline.tcl`` at 52% of the synthesized core, runs r4 to r6
   * - lane core
     - 222.534 x 142.290 um, 31,664 um2
     - sign-off figure ``core_area_um2``, lane r6
   * - lane utilization
     - 53.0% (4,422 um2 of cells and 12,359 um2 of macros)
     - sign-off figures ``cell_area_um2`` and ``core_area_um2``, lane r6
   * - top die
     - 459.270 x 344.790 um, 158,352 um2, aspect 1.332
     - two lanes and a 12 um channel wide, two lanes, the channel and the
       46 um south band high, rounded up to whole sites and rows (r6)

Later RTL changes need a reason from a report, a review or a failing test.
The one open candidate is a register stage on the lane's read-return bus,
whose global route reads about 100 ps better than extraction (runs
:doc:`lane_r4`); the routed lane meets setup without it.
