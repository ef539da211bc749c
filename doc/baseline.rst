========================
Baseline for next blocks
========================

The next blocks on ASAP7 start from three parts of this block's flow: the kit
set-up, which decides what the tools may use, the wire RC that the tools
estimate with before routing, and the setup and hold margin that each stage's
repair keeps. All three are scripts and lists in the repository. The set-up
is written from the installed kit at run time, and no kit file is copied.
This page gives each one with its reason and with the figures measured in the
clean ``make signoff`` of the release, lane c2 and top c2
(``runs/clean_run.rst``).

Kit set-up
==========

``make kit`` runs ``flow/kit/setup.py`` on ``$FLOW_HOME/platforms/asap7``. It
reads the five lists in ``flow/kit/``, in which each entry must carry a
reason, or the script stops. It also stops when a don't-use pattern matches
no cell of the loaded flavours, when a clock or hold cell is missing from the
kit, or when a clock or hold cell is also on the don't-use list. A list that
has gone stale against a new kit release is caught that way at once. The
script writes three files into ``build/kit/``:

* ``kit.mk``, which both levels' ``config.mk`` include: flavours, don't-use
  patterns, clock and hold cells, signal layers by level, and the RC file
* ``set_rc.tcl``, which sources the kit's ``setRC.tcl`` and then
  ``flow/kit/rc_fit.tcl``
* ``cells.rpt``, the cells that the don't-use list removes

With the kit installed here, 422 cells are loaded and 172 of them removed
(``build/kit/cells.rpt``, from the lists that lane c2 and top c2 used).

Threshold flavours
------------------

.. list-table:: ``flavors.txt``
   :header-rows: 1

   * - flavour
     - reason
   * - LVT
     - named first, so it gives the flops, tie cells and clock buffers
   * - RVT
     - default for logic off the critical paths

SLVT is not loaded at all, and its share is 0.0% at both levels (12,094 LVT
and 22,394 RVT cells in lane c2, 3,956 and 11,252 in top c2), well inside
the limit of 25%. A block that needs SLVT adds it here and
then has ``scripts/slvt_share.tcl`` to hold the share.

Signal layers
-------------

.. list-table:: ``signal_layers.txt``
   :header-rows: 1

   * - level
     - signal layers
     - reason
   * - ``rfib_lane``
     - M2 to M6
     - M7 carries the lane's supply pins and the top's vertical signals
       above the lane
   * - ``rfib``
     - M2 to M7
     - M8 and M9 are kept for the power mesh

M1 holds only the cell pins and rails, and clock nets route from M4
up, both as in the platform's defaults. The lane adjusts
global-route capacity in a hook (``flow/rfib_lane/fastroute.tcl``, 25% on M2
and M3 and 10% on M4 to M6), because with the platform's 25% on all layers
the bank buses detoured by up to 250 um around the bank channels.

Don't-use cells
---------------

.. list-table:: ``dont_use.txt``, cells removed in LVT and RVT
   :header-rows: 1

   * - pattern
     - cells
     - reason
   * - ``*x1p*_ASAP7*``
     - 4
     - fractional drive strengths have crowded pins and slow the router (the
       kit's own default)
   * - ``*xp*_ASAP7*``
     - 122
     - sub-unit drive strengths are too weak for 1 GHz at SS and crowd the
       pins (the kit's own default)
   * - ``SDF*``
     - 16
     - scan flops enter only through the flop swap, which keeps the mapped
       drive strength
   * - ``ICG*``
     - 20
     - clock gates enter only through the ``clock_gate`` wrapper, never by
       mapping or sizing
   * - ``DFFHQx4_ASAP7*``
     - 2
     - has no scan twin, so synthesis must map every flop to ``DFFHQN``
       instead
   * - ``DFFLQ*``
     - 8
     - negative-edge flops would need chains of their own, and the design
       has none

The first four patterns are the platform's list. The last two follow from
full scan, since each flop needs a scan flop of the same footprint for the
swap after the floorplan.

Clock cells
-----------

.. list-table:: ``clock_cells.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``BUFx4_ASAP7_75t_L``
     - leaf buffer for small clusters at the gates and macros
   * - ``BUFx8_ASAP7_75t_L``
     - branch buffer
   * - ``BUFx12_ASAP7_75t_L``
     - trunk buffer, with the clock wire estimated on M5, and the root buffer

The last cell of the list becomes the root buffer. All clock pins meet the
60 ps slew limit at TT, at worst 19.8 ps in the lane (lane c2) and 29.2 ps
at the top (top c2). The top's own tree script (``flow/rfib/clock_tree.tcl``)
goes one size beyond the list. It drives the lanes' branch with
``BUFx16f_ASAP7_75t_L`` and sizes a driver up to that cell where its clock
pins see more than 50 ps at SS. Top c2 has eight clock buffers of that
size, the lanes' branch buffer among them.

Hold cells
----------

.. list-table:: ``hold_cells.txt``
   :header-rows: 1

   * - cell
     - reason
   * - ``BUFx2_ASAP7_75t_R``
     - smallest legal buffer, RVT for the longer delay per area
   * - ``BUFx3_ASAP7_75t_R``
     - for hold fixes that also see a large load

Hold repair at both levels goes through ``rfib_repair_hold`` in
``flow/common/repair.tcl``, which bars all other buffers for the call and
frees them again afterwards, and setup repair keeps the full set. The stock
repair after global route would fix hold with any buffer, and both levels
skip it and repair in a hook instead. Lane c2 took 4,812 hold buffers at the
tree and 227 at global route, and top c2 838 and 2,177.

Wire RC
=======

The flow estimates wires before routing with the kit's layer table
(``setRC.tcl``, fitted by the platform on other designs) and the changes in
``flow/kit/rc_fit.tcl``:

* M8 and M9 get the extraction rules' resistance (8.4 and 8.9 ohm/um),
  because the kit gives them none, which stops the power-grid analysis
  (PSM-0021).
* Clock wires are estimated with the values of M5, since they run on the
  upper layers, in place of the kit's clock average of 51 ohm/um.

Fitted table
------------

``scripts/rc_fit.py`` (``make rc-fit``) extracts a routed database with
OpenRCX and the platform's rules, as sign-off does, measures each net's
routed length on each layer (``scripts/rc_fit_nets.py``), and fits a
resistance and a capacitance per um for each layer by least squares on the
relative error over all nets longer than 20 um. A layer that carries less
than 1% of the wire keeps the kit's value. The result is
``flow/kit/rc_table.tcl``, which says that it is generated and by what.

The table in the repository was fitted to the lane's main run, routed again
with the stock detailed router (lane rc copy, 1,629 nets, 67 of them clock
nets). Its figures and the comparison with the kit are in
``runs/rc_correlation_lane.rst``. In short, the kit's M2 was 35% too
resistive, the fitted resistance is within 10% of extraction on all nets,
and capacitance could not be fitted per layer, because coupling to the
neighbours makes up 45 to 71% of a net's capacitance.

The flow keeps the kit's table and does not source the fitted one. On the
same layout the kit's table read global-route setup better (a loss of
108.6 ps at the 100th percentile, against 133.9 ps with the fitted table),
since the kit's excess M2 resistance happened to make up for detailed routes
being longer and lower than their global routes. ``scripts/wire_cap_check.py``
and ``scripts/stage_margins.py`` do read the fitted table by default, and
their figures are for that table and not for the estimate the flow repairs
with.

Correlation
-----------

The target is a pre-route wire capacitance within 10% of extraction on 90% of
the nets over 20 um. ``scripts/wire_cap_check.py`` (``make check-wire-cap``)
compares the global-route and placement estimates of a run with the
extraction of its routed database.

.. list-table:: Nets over 20 um within 10% of extraction
   :header-rows: 1

   * - estimate
     - lane rc copy
     - lane c2
     - top c2
   * - nets
     - 1,629
     - 1,516
     - 1,704
   * - global route, kit table
     - 39.0%
     - 31.2%
     - 32.2%
   * - global route, fitted table
     - 47.8%
     - 40.6%
     - 28.5%
   * - placement, fitted table
     - 32.9%
     - 27.8%
     - 40.1%
   * - routed wires, fitted table
     - 57.6%
     - not measured
     - not measured
   * - median error at global route, fitted table
     - -0.4%
     - -1.0%
     - +10.5%

The target is missed at both levels and stands in ``signoff/pending``. A
search that maximized the count layer by layer reached 63.5% on the routed
wires and 53.0% at global route of the lane rc copy, so no per-layer table
can meet it. A third attempt set the global router's layer capacities from
what detailed routing reaches, and its best figure was 43.7% on lane r6
(``runs/rc_correlation_third.rst``). The global routes were not the cause.
On lane r6, 92.8% of the nets already carry global wire within 10% of their
detailed wire, and even with the detailed routes' own lengths the fitted
table puts only 50.3% of the nets within 10%. The rest is coupling to the
neighbours, which a per-layer table does not carry, so an estimate that
knows each net's neighbours is needed. A next block should fit a table of
its own on its first routed run with ``make rc-fit`` and compare both tables
with ``make check-wire-cap`` before choosing one.

Stage margins
=============

Placement, clock tree and global route each repair setup and hold with a
margin, which must cover the slack that the stage still loses before
sign-off. The target is a margin that covers each stage's loss on the
level's 500 worst sign-off endpoints, none above 80 ps (8% of the period),
and a global-route setup slack within 30 ps of sign-off on those endpoints.

``scripts/stage_margins.py`` (``make check-margins``) times the databases of
each stage (``3_place``, ``4_cts``, ``5_1_grt``) with the estimate of the kit
set-up and the fitted table, and the final database with its extracted
SPEF. All are timed with the functional SDC that sign-off reads, setup at SS
and hold at FF. The loss of an endpoint is its slack at the stage less its
slack at sign-off, and a stage's margin is the largest loss (100th
percentile), since a margin that leaves even one of the 500 uncovered lets
repair stop short on a path that then fails.

.. list-table:: Margins in the flow and measured losses (ps)
   :header-rows: 1

   * - check, stage
     - lane margin
     - lane loss p90 / p100
     - top margin
     - top loss p90 / p100
   * - setup, placement
     - 40
     - 182.3 / 360.3
     - 50
     - 114.0 / 213.6
   * - setup, clock tree
     - 20
     - 91.3 / 276.3
     - 30
     - 83.8 / 160.5
   * - setup, global route
     - 40
     - 22.4 / 41.1
     - 50
     - 84.6 / 112.6
   * - hold, clock tree
     - 25
     - 2.8 / 23.2
     - 15
     - 2.9 / 28.7
   * - hold, global route
     - 25
     - 2.7 / 6.9
     - 30
     - 6.5 / 47.5
   * - global-route setup against sign-off, largest gap either way
     -
     - 47.4
     -
     - 141.5

The losses are those of lane c2 and top c2, and both were built with the
margins of the flow now (``LANE_*_MARGIN`` and ``HOLD_SLACK_MARGIN`` in
``flow/rfib_lane/config.mk``, ``RFIB_*_MARGIN`` in ``flow/rfib/config.mk``).
The lane's hold margin and its setup margin at global route were set from
the losses of lane r8, an earlier run. In the lane both hold margins cover
their losses, and no setup margin does, the one at global route falling
1.1 ps short. At the top no setup margin covers its loss, and neither hold
margin does. The setup losses at placement and at the tree exceed the 80 ps
cap at both levels, and at the top so does the loss at global route. The
global-route gap to sign-off is over 30 ps at both levels. The target is
missed and stands in ``signoff/pending``.

Clock and data parts
--------------------

``scripts/stage_margins.py`` also splits each endpoint's loss. The clock part
is the change in skew between the launching and capturing clock pins of the
endpoint's sign-off path, and the data part is the rest (wires and cells,
pessimism removal, and a different worst path at the stage). Each p100 can
come from a different endpoint.

.. list-table:: Losses split into clock and data parts, p50 / p100 (ps)
   :header-rows: 1

   * - check, stage
     - lane clock
     - lane data
     - top clock
     - top data
   * - setup, placement
     - 58.1 / 180.7
     - 9.1 / 254.0
     - 115.8 / 339.3
     - -40.6 / 359.5
   * - setup, clock tree
     - -2.4 / 7.9
     - 14.5 / 268.4
     - 4.9 / 23.2
     - 23.8 / 154.8
   * - setup, global route
     - -6.9 / 4.5
     - -5.3 / 50.7
     - 8.6 / 70.6
     - 7.1 / 60.9
   * - hold, clock tree
     - -0.3 / 5.8
     - 0.7 / 22.4
     - -1.1 / 10.9
     - -8.6 / 30.6
   * - hold, global route
     - -1.8 / 6.6
     - 2.7 / 6.8
     - -3.3 / 27.5
     - 6.7 / 22.1

The figures are those of lane c2 and top c2, from the same runs of the
script as the table above.

What the losses cover
---------------------

A placement margin has to cover everything that happens to a path after
placement: the clock tree replacing the ideal clock, the wires of the tree
and of routing replacing the placement estimate, and the cells that later
repairs add. A tree margin covers routing and extraction, and a global-route
margin only the difference between global and detailed routes and the
extraction.

Placement is timed here with ideal clocks and the functional constraints,
which set no latency, so its clock part is the skew that the tree builds
later. The flow's own placement constraints lead the lane's memories by
90 ps and the top's lane clock pins by the lanes' insertion delay, as the
trees will place them, and this measure does not see that. Part of the
placement loss, at the top in particular, is therefore skew that the flow
already allows for.

From the tree on, the lane's clock part stays under 10 ps, so its setup
loss is data delay, up to 268.4 ps at the tree and 50.7 ps at global route.
Earlier lanes lost most on the broadcast nets between the refresh engine and
the eight banks, which detailed routing made up to 27% more resistive and
20% more capacitive than their global routes (lane rc copy), and lane r6
needed a swap of 14 cells to LVT after routing. Each bank now registers its
maintenance selects and takes the write data into its own read register
(``runs/rtl_freeze.rst``). Lane c2's largest gap between global route and
sign-off is 47.4 ps, against 106.8 ps in lane r6, and the swap stage is
gone. A wide broadcast in a next block is best registered at its loads in
the same way, rather than covered by a margin.

At the top the clock part still reaches 70.6 ps for setup and 27.5 ps for
hold between global route and sign-off, so the tree's arrivals move by that
much from the global-route estimate to extraction. The top's worst hold loss
at global route is 47.5 ps, for comparison. A next block should take
these tables as the expected size of the losses in this flow, not as margins
to copy, and measure them again with ``make check-margins`` on its first
routed run.
