==================================================
Wire capacitance and global-route layer capacities
==================================================

The pre-route estimate must put 90% of the nets over 20 um within 10% of
extraction. Two tables missed it (``runs/rc_correlation_lane.rst``), the
kit's and one fitted to routed wires, as did a fit to the global routes. That
record blames detailed routes that are longer and lower than their global
routes. The third attempt aims at that cause. We set the global router's
layer capacities from what detailed routing reaches, so that the global
routes use the layers as the detailed routes do, and compare the estimate
with extraction again.

The wire figures are from lane r6. The extraction and the routed length of
each net on each layer came from ``scripts/rc_fit_nets.py`` on
``6_final.odb``, and the global routes from the guides in ``5_1_grt.odb``,
which has the same netlist. "Kit table" is the estimate that the flow repairs
with at global route (the kit's ``setRC.tcl``, since ``flow/kit/rc_fit.tcl``
changes only M8, M9 and the placement estimate of clock nets). "Fitted table"
is ``flow/kit/rc_table.tcl``, which ``scripts/wire_cap_check.py`` reads by
default.

Cause, layer by layer
=====================

A guide box spans whole gcells (0.57 um), so we count a box's wire from the
centre of its first gcell to the centre of its last. On the 1,660 nets this
agrees with the estimate's own capacitance to 2.6% at the median.

.. list-table:: Wire on the 1,660 nets over 20 um, lane r6
   :header-rows: 1

   * - layer
     - detailed (um)
     - global (um)
     - detailed / global
   * - M2
     - 14,411
     - 17,399
     - 0.83
   * - M3
     - 16,937
     - 15,323
     - 1.11
   * - M4
     - 29,101
     - 26,618
     - 1.09
   * - M5
     - 8,047
     - 7,515
     - 1.07
   * - M6
     - 11,981
     - 11,672
     - 1.03
   * - total
     - 80,477
     - 78,528
     - 1.02

On lane r6 the detailed routes are longer by 2% in total (1.9% at the median
net, 7.8% at the 90th percentile), but they are not lower. They carry 17%
less wire on M2 than the global routes and 3 to 11% more on M3 to M6. The
record's "lower" came from the earlier lane copy and does not hold here.

We also counted the tracks that each kind of route uses in every gcell, on
all signal and clock nets, as a share of the layer's tracks. The global
router stops at its derated capacity on M3, M4 and M6 in the busiest gcells
(the bank channels), where detailed routing packs more wire.

.. list-table:: Track use per gcell, share of the layer's tracks
   :header-rows: 1

   * - layer
     - detailed p90
     - detailed p99.9
     - global p90
     - global max
   * - M2
     - 0.41
     - 0.75
     - 0.48
     - 0.75
   * - M3
     - 0.65
     - 0.84
     - 0.63
     - 0.76
   * - M4
     - 0.76
     - 0.99
     - 0.72
     - 0.84
   * - M5
     - 0.67
     - 0.93
     - 0.67
     - 1.01
   * - M6
     - 0.67
     - 1.01
     - 0.67
     - 0.90

Attempts
========

Each attempt reads ``5_1_grt.odb``, drops its guides and routes the netlist
again in one pass (layers M2 to M6, clock nets M4 to M6,
``-congestion_iterations 30``, ``-critical_nets_percentage 10``, as the lane
flow runs it), then writes both estimates. The control run uses the flow's
own adjustments and comes within a point of the flow's figures, so the
differences come from the capacities and not from routing in one pass.

1. Layer ratios. Each layer keeps the flow's capacity times its detailed /
   global ratio from the first table, at most all of its tracks, so M2 loses
   room and M3 to M6 gain it.
2. Detailed reach. Each layer's capacity is set to the 99.9th percentile of
   detailed track use, after the layer's own blockages (taken from the
   router's derating with the flow's adjustments). This lets the global
   router fill a gcell as far as detailed routing did.
3. Typical M2 use. Attempt 2 shortened the global routes, so the upper layers
   go back to the flow's values and only M2 is cut, to the 90th percentile
   of detailed track use (0.41 of the tracks).

.. list-table:: Adjustments, overflow and global-route wire (all nets)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - overflow
     - wire (um)
   * - flow (``5_1_grt.odb``)
     - 0.25
     - 0.25
     - 0.10
     - 0.10
     - 0.10
     - 0
     - 440,028 before repair
   * - control
     - 0.25
     - 0.25
     - 0.10
     - 0.10
     - 0.10
     - 0
     - 442,664
   * - attempt 1
     - 0.38
     - 0.17
     - 0.02
     - 0.04
     - 0.07
     - 0
     - 422,772
   * - attempt 2
     - 0.22
     - 0.15
     - 0
     - 0
     - 0
     - 0
     - 411,965
   * - attempt 3
     - 0.58
     - 0.25
     - 0.10
     - 0.10
     - 0.10
     - 0
     - 460,709

.. list-table:: Nets within 10% of extraction, and error p10 / p50 / p90
   :header-rows: 1

   * - run
     - kit table
     - kit error
     - fitted table
     - fitted error
   * - flow (``5_1_grt.odb``)
     - 31.7%
     - -0.232 / -0.053 / +0.424
     - 41.1%
     - -0.180 / -0.039 / +0.333
   * - control
     - 31.2%
     - -0.236 / -0.044 / +0.415
     - 42.0%
     - -0.193 / -0.027 / +0.343
   * - attempt 1
     - 32.1%
     - -0.231 / -0.033 / +0.415
     - 43.0%
     - -0.190 / -0.012 / +0.371
   * - attempt 2
     - 29.8%
     - -0.262 / -0.061 / +0.410
     - 38.8%
     - -0.213 / -0.045 / +0.344
   * - attempt 3
     - 35.8%
     - -0.203 / +0.001 / +0.449
     - 43.7%
     - -0.160 / +0.023 / +0.404

.. list-table:: Detailed / global wire, and nets whose global wire is within 10% of the detailed
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - total
     - nets within 10%
   * - flow (``5_1_grt.odb``)
     - 0.83
     - 1.11
     - 1.09
     - 1.07
     - 1.03
     - 1.02
     - 92.8%
   * - control
     - 0.84
     - 1.10
     - 1.08
     - 1.06
     - 1.04
     - 1.02
     - 84.4%
   * - attempt 1
     - 1.09
     - 1.05
     - 0.96
     - 1.07
     - 0.99
     - 1.02
     - 82.9%
   * - attempt 2
     - 0.88
     - 1.12
     - 1.00
     - 1.43
     - 1.17
     - 1.05
     - 84.2%
   * - attempt 3
     - 1.50
     - 0.95
     - 0.88
     - 0.81
     - 0.95
     - 0.97
     - 76.5%

Attempt 1 brought the layer totals within 9% of the detailed routes, but
fewer single nets agreed with their detailed wire, and the figure moved by
one point. Attempt 2 removed the global router's detours, so its routes came
out 5% shorter than the detailed ones and the figure fell. Attempt 3 gave
the best figure, 35.8% with the kit table and 43.7% with the fitted one, but
not by matching the detailed routes. Its global routes are 3% longer than
the detailed ones and agree net by net less often than in any other run.
The longer wire only offsets the estimate's low median (from -4.4% to
+0.1%), and the spread stays.

What limits it
==============

Capacities can only move which layer a net's wire sits on and how long it is,
and that is not where the error lies. On the flow's own global routes, 92.8%
of the nets already carry wire within 10% of their detailed wire. If the
global routes matched the detailed routes exactly, the kit table would put
41.7% of the nets within 10% and the fitted table 50.3% (both tables applied
to the routed lengths of lane r6). Coupling to the neighbours sets the rest,
as the earlier record found. Nets with many pins add to it, because the
estimate comes out well above their guide wire times the table, presumably
from the connections to the pins inside each gcell. That holds for 211 nets
(33 pins at the median) by more than 20%, and only 13% of them are within
10%. The target stays missed after three attempts, with 43.7% as the best
figure (attempt 3, fitted table).

Stage losses, clock and data parts
==================================

``scripts/stage_margins.py`` now splits each endpoint's loss. The clock part
is the change in skew between the launch and capture clock pins of the
endpoint's sign-off path, and the data part is the rest (wires and cells,
pessimism removal, and a different worst path at the stage). The estimate is
the kit set-up with the fitted table, as before. Losses are in ps, clock and
data parts as p50 / p100 (each p100 can come from a different endpoint).

.. list-table::
   :header-rows: 1

   * - level, check, stage
     - loss p100
     - clock p50 / p100
     - data p50 / p100
   * - lane r6, setup, placement
     - 306.9
     - 76.9 / 189.0
     - -4.9 / 239.2
   * - lane r6, setup, clock tree
     - 237.7
     - 0.5 / 15.3
     - 8.1 / 239.2
   * - lane r6, setup, global route
     - 106.8
     - -7.4 / 5.3
     - 27.7 / 115.9
   * - lane r6, hold, clock tree
     - 23.1
     - -0.1 / 17.4
     - 0.3 / 22.5
   * - lane r6, hold, global route
     - 11.6
     - -1.4 / 9.3
     - 2.2 / 5.4
   * - top r7, setup, placement
     - 374.4
     - 129.5 / 433.0
     - -27.9 / 369.7
   * - top r7, setup, clock tree
     - 178.9
     - -2.9 / 50.1
     - 4.5 / 188.9
   * - top r7, setup, global route
     - 52.6
     - -0.7 / 39.8
     - -14.0 / 58.5
   * - top r7, hold, clock tree
     - 16.9
     - -0.9 / 51.8
     - 1.9 / 16.6
   * - top r7, hold, global route
     - 17.7
     - -2.1 / 9.2
     - 3.5 / 15.1

Placement is timed with ideal clocks and the functional constraints, which
set no latency, so its clock part is the skew that the tree builds later. On
the worst endpoints the sign-off clock reaches the launching pin 77 ps (lane)
and 130 ps (top) after the capturing pin at the median. The flow's own
placement constraints lead the memories (lane) and the lanes' clock pins
(top) by the expected latencies, and this measure does not see that. From the
clock tree on, the lane's clock part stays under 16 ps, so its setup loss is
data delay, 239 ps at the clock tree and 116 ps at global route. At the top
the clock part still reaches 50.1 ps at the clock tree and 39.8 ps at global
route.

What was run and what was not
=============================

The attempts ran in our own OpenROAD sessions on four threads, reading lane
r6's databases without writing them. Attempt 3 also ran through the script,
as ``scripts/wire_cap_check.py --routed .../6_final.odb --reroute M2=0.58
M3=0.25 M4=0.10 M5=0.10 M6=0.10``, and gave the same figures to the last
digit. No attempt was detailed-routed, so we do not know how the detailed
routes, the timing or the repair would change under the new capacities, and
none was tried on the top. ``flow/rfib_lane/fastroute.tcl`` keeps its
adjustments, since no attempt comes near the target.

The stage losses come from ``scripts/stage_margins.py`` on lane r6 and on top
r7, the top with the lane views of lane r6 (``--views``), since the default
hand-off folder did not exist. The losses themselves are unchanged from the
earlier figures, and both levels still fail the margin check.
