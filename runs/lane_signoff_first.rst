=================================
First sign-off groups on the lane
=================================

The routed lane of the main run (GDS of 23:38, RTL fa4176e, flow 4962f74)
was given to the sign-off command for its timing and routing groups::

   signoff run signoff/rfib_lane.toml --only timing,routing -j 12

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (setup and hold, func and shift, SS and FF)
     - pass, setup +22.1 ps, hold +0.7 ps
   * - clocks, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - electrical
     - fail: 156 pins over the slew limit
   * - routing
     - fail: 18 markers of one rule

The tool's own lines::

   fail slew/func/SS: 156 pins over; worst _1762_/B 0.4627 ns (at most 0.32), _1894_/A2 0.4525 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   fail rules/Rect_Only/M6: 18 in .../routing/violations.txt: _0276_ at 0.080 19.468 um, ...
   figures: setup_slack_ns=0.02214 hold_slack_ns=0.00072 timed_endpoints=23853

Timing at extraction meets at both corners in both modes, so the lane's
flow margins (40, 20 and 10 ps of setup at placement, clock tree and global
route, 8 ps of hold) were enough for this run, although the copy routed from
an earlier global route had missed by 196 ps. The hold figure has 0.7 ps to
spare, against the 4 to 6 ps that a lane's hold is expected to lose in flat
timing at the top, and the hold margin has to grow.

The slew misses are repair-buffer chains that the flow's own final report
also counts (156). The three scan outputs need a buffer between the last
flop of each chain and the port, which the stitcher is to add. The router
markers are the six M6 port pins of the previous record.

The layout, logic and deck groups were started after this run, each with its
own output folder. Of those that finished, placement, grid and macros pass
(utilization 52.2%, cell area 4,113 um2), antenna is not applicable on this
kit, structure, crossings and size pass, and lvs passes. Power passes (82.6 mW at SS on the workload's activity), and
IR drop fails::

   fail drop/VSS: 2.5714 % (at most 1), 16.2 mV at u_state/g_macro[2].u_sram/u_macro (49.486, 17.136)
   fail drop/VDD: 2.5719 % (at most 1), 16.2 mV at u_state/g_macro[2].u_sram/u_macro (49.486, 17.52)

The worst point is a state macro in the south-west of the logic band, which
the grid feeds only through the lane's M7 straps from the top's M8
crossings. The lane's M5 and M6 straps over the band have to be denser or
wider, and the M7 pitch closer.

drc fails on two rules that stock blocks do not break, both at the west-edge
port pins::

   fail rule/M4.W.3: 90 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (0.00, 17.34) ...
   fail rule/M6.AUX.3: 10 of 'M6 may not bend' at (0.10, 14.46) ...

With the router's Rect Only markers they point to one cause, the shape of
the lane's port pins at the die edge and the wires that join them. The pin
script is to place the ports one track inside the edge with minimum-width
shapes. The deck ran on 69 of the die's 345 windows. gatesim, equiv and rtl
were not run on this layout.
