========================
Baseline for next blocks
========================

The next blocks on ASAP7 start from three parts of this block's flow: the kit
set-up, which decides what the tools may use, the wire RC that the tools
estimate with before routing, and the setup and hold margin that each stage's
repair keeps. All three are scripts and lists in the repository. The set-up
is written from the installed kit at run time, and no kit file is copied.

This page describes the flow of release 1.3 with the reason for each
setting. Its RC tables, clock latencies and margins were derived from the
clean ``make signoff`` of release 1.0, run c2 at commit 73f76a8 (lane c2 and
top c2, ``runs/clean_run.rst``), which was built with the earlier settings.
Trial t1 ran the release 1.1 flow on both levels into global route. Release
1.2 added the scan re-stitch after the tree and the scan hold margin (see
"Scan chains and hold" below), measured on 1.1's clean run c3, and the flow
fixes of design review R18 to R27. Release 1.3 adds the spare cells (see
"Spare cells"), strict arrival order at the top, and the top's own clock
estimate at global route (``runs/release_1_3.rst``). Release 1.4 keeps
1.3's layouts and changes the lane in metal (see "Functional ECO").

Kit set-up
==========

``make kit`` runs ``flow/kit/setup.py`` on ``$FLOW_HOME/platforms/asap7``. It
reads the lists in ``flow/kit/``, in which each entry must carry a reason, or
the script stops. It also stops when a don't-use pattern matches no cell of
the loaded flavours, when a clock or hold cell is missing from the kit or is
also on the don't-use list, when a clock cell has a use other than the three
below, and when a level has no fitted RC table (``flow/kit/rc_LEVEL.tcl``). A
list that has gone stale against a new kit release is caught that way at
once.

The script writes ``kit.mk``, one RC file for each level and ``cells.rpt``
into ``build/kit/``. Both levels' ``config.mk`` include ``kit.mk``.

.. list-table:: Variables of ``kit.mk``
   :header-rows: 1

   * - variable
     - value
     - read by
   * - ``ASAP7_USE_VT``
     - the flavours
     - the platform
   * - ``KIT_DONT_USE_CELLS``
     - the don't-use patterns
     - ``flow/Makefile``, which passes them to both levels as
       ``DONT_USE_CELLS`` together with the hold cells
   * - ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``
     - the clock cells for the tree builder, and the root cell
     - the tree builder, through ``CTS_ARGS``
   * - ``KIT_CLOCK_CELLS``
     - every clock cell, in the order of the list
     - ``flow/rfib/clock_tree.tcl``
   * - ``KIT_HOLD_CELLS``
     - the hold cells
     - ``flow/Makefile`` and ``rfib_repair_hold``
   * - ``KIT_MIN_LAYER_LEVEL``, ``KIT_MAX_LAYER_LEVEL``
     - the level's lowest and highest signal layer
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` of the level
   * - ``KIT_RC_FILE_rfib_lane``, ``KIT_RC_FILE_rfib``
     - ``build/kit/set_rc_rfib_lane.tcl`` and ``build/kit/set_rc_rfib.tcl``
     - ``LAYER_PARASITICS_FILE`` of the level, ``scripts/wire_cap_check.py``
       and ``scripts/stage_margins.py``

Each RC file sources the kit's ``setRC.tcl``, then ``flow/kit/rc_fit.tcl``
and last the level's fitted table (see Wire RC below). ``cells.rpt`` lists
the cells that the don't-use list removes. With the kit installed here, 422
cells are loaded and 172 of them removed (``build/kit/cells.rpt`` of c2,
whose don't-use list is the same). The two hold cells are barred in
``flow/Makefile`` and are not in that count.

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
     - use
     - reason
   * - ``BUFx4_ASAP7_75t_L``
     - builder
     - leaf buffer for small clusters at the gates and macros
   * - ``BUFx8_ASAP7_75t_L``
     - builder
     - branch buffer, and the top's leaf buffers next to their registers
   * - ``BUFx12_ASAP7_75t_L``
     - root
     - trunk and root buffer
   * - ``BUFx16f_ASAP7_75t_L``
     - drive
     - top only, drives the four lane clock pins from the centre of the
       channel crossing and ends the slew ladder of ``clock_tree.tcl``

The tree builder of both levels gets the builder cells and the root cell as
``CTS_BUF_LIST`` and the root cell as ``CTS_ROOT_BUF``. Exactly one cell
must be the root. A drive cell is never handed to the builder.

The top's own tree script (``flow/rfib/clock_tree.tcl``) reads the whole
list from ``KIT_CLOCK_CELLS``, smallest first. The last cell drives the
lanes' clock pins, the one before it serves as delay buffer and split
driver, and the third from the end as leaf buffer beside the registers. The
slew ladder of the script replaces a driver whose clock pins see
more than 50 ps at SS by the next cell of the list, up to
``BUFx16f_ASAP7_75t_L``, which keeps them under the 60 ps limit at TT. Top c2
has eight clock buffers of that size, the lanes' buffer among them.

In release 1.0 the list ended at ``BUFx12_ASAP7_75t_L`` and the top's script
named its own cells, so the top's tree used a cell that the list did not
hold. The tree of c2 was built with the four cells above, and the
list handed on is now the one that built it. All clock pins meet the 60 ps
limit at TT, at worst 19.8 ps in lane c2 and 29.2 ps in top c2.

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

``flow/Makefile`` adds ``KIT_HOLD_CELLS`` to ``DONT_USE_CELLS``, so the hold
cells are on the don't-use list of both levels, synthesis included. ORFS
passes the list to ABC, so c2's lane netlist had 392 ``BUFx2_ASAP7_75t_R``
and the netlist of 1.1 and later has none, and that netlist is not c2's
(design review R25). ORFS's ``detail_place.tcl`` never applies the list, so
both detail-placement hooks call ``set_dont_use`` before they repair. Before
release 1.2 they did not, and in 1.1's trial run T the repair there added
nine ``BUFx2_ASAP7_75t_R`` (six ``wire``, three ``rebuffer``) and cells that
the list bars for every flavour (``NOR2x1p5``, ``SDFHx4``), design review
R18. The floorplan checks of both levels (``scripts/kit_cell_check.tcl``)
count hold cells whose name does not start with ``hold`` and instances of
don't-use cells, and fail on any. The flow's own scan flops (``SDFHx1`` to
``SDFHx3`` from the swap) and the clock gate wrapper's ``ICGx1`` are exempt,
as are fillers. Hold
repair goes through ``rfib_repair_hold`` in ``flow/common/repair.tcl``,
which frees the hold cells and bars every other buffer for the call, and
afterwards sets both back. The stock repair after global route would fix
hold with any buffer, and both levels skip it and repair in a hook instead.
Lane c2 took 4,812 hold buffers at the tree and 227 at global route, and top
c2 838 and 2,177.

In release 1.0 the hold cells were free outside hold repair too, and setup
repair used them. The rebuffer keeps the smallest buffer that meets the
required slack at the estimate, and with the hold cells free for setup the
smallest was BUFx2 RVT. Lane c2 has 16 ``rebuffer`` cells of
``BUFx2_ASAP7_75t_R`` and top c2 one (``6_final.v``). That cell was chosen
for its long delay, so on a setup path it leaves the least room for whatever
the estimate misses. Slew repair would pick it for the same reason.

Scan chains and hold
====================

Every flop is swapped for an ``SDFH`` scan flop after the floorplan, and the
chains are first stitched by place after global placement. The lane's four
chains of 1,045 flops each run out and back along a band parallel to the
port edge, and the top's chains 16 and 17 (``clk``) and 18 (``ring_clk``)
walk its channels region by region (``flow/common/scan.tcl``,
``flow/rfib/scan_stitch.tcl``). No chain mixes clocks, so none needs a
lock-up latch, and every clock gate's test enable is ``scan_en``, so every
gate is open during shift.

Hold repair used to fill the scan hops. In 1.1's clean run c3, 5,501 of the
lane's 6,726 hold cells and 2,836 of the top's 4,312 protected a scan input
and nothing else (``scripts/hold_classes.tcl``, instances of the hold cells
in ``6_final.odb``). Two causes add up. A hop between two flops whose clocks
arrive together has only 15 to 19 ps of hold slack of its own at FF, where
the launching flop's clock-to-QN of about 34 ps meets a 5 ps SI hold time
and the 10 ps uncertainty, while the flow repaired every endpoint to its
hold margin of 25 ps in the lane and 30 and 38 ps at the top. And chains
stitched by place cross between leaf clusters and clock-gate branches, so
317 of the lane's 4,180 hops had a capture clock 10 to 45 ps later than the
launch clock, and those took 1,974 cells.

For example, in c3's placed tree the hop from ``beat_1[5]`` to ``beat_1[1]``
has both flops on one leaf buffer. At FF the data reaches SI at 229.2 ps
(clock 195.1 ps plus 34.0 ps clock-to-QN), the capture clock is at 223.0 ps,
and with 10 ps of uncertainty, 27.8 ps of reconvergence pessimism removed
and 4.9 ps of hold time the slack is 19.1 ps. Repair to 25 ps gave the hop
a buffer.

Release 1.2 changes two steps.

* After the tree is built and before any repair, ``rfib_scan_restitch``
  re-orders every chain (``flow/common/scan.tcl``, called from both
  ``cts_post.tcl`` hooks, database ``4_2_stitch.odb``). The first and the
  last flop of a chain stay where they are, so the port paths do not
  change. The rest is cut into segments, which in the lane is the whole
  band and at the top each run of flops in one channel region, so no hop
  crosses a lane. Inside a segment the leaf clusters (the flops on one
  clock driver) go in falling order of their mean early clock arrival, and
  the flops of a cluster follow each other nearest first. Release 1.2 took
  the top's clusters within 5 ps of the first nearest first
  (``SCAN_ARRIVAL_BIN`` = 5), since in strict order the hops in the narrow
  channels ran up to 312 um over functional outputs and doubled the chains'
  wire (tried on c3's placed tree). Release 1.3 uses strict order at both
  levels (``SCAN_ARRIVAL_BIN`` = 0), which in t6 gives the top's chains 16
  and 17 7.6 and 7.5 mm against 4.8 and 4.7 mm by place, for fewer hold
  cells. The lane's chains in t6 are 17.2 mm against 19.4 mm by place. A capture clock then comes after its
  launch clock only by the spread inside a cluster, apart from each
  segment's entry and the hop into the fixed last flop. The hook rewires
  SI pins and the ``scan_out`` buffer only, removes the buffers that
  repair had put on the old hops once they drive nothing (through
  ``remove_buffers``, by name, see design review R40), and writes
  ``scan_restitch.rpt`` and the full order, ``scan_order.txt``, which the
  scan-shift check compares with the routed netlist flop by flop.
* Hold repair runs in two passes (``rfib_repair_hold -si_margin``). The
  first repairs every endpoint but the SI pins, whose hold checks are taken
  out by a false path for hold only, to the level's margin. The second
  removes the false path and repairs to ``SCAN_HOLD_MARGIN``, 18 ps, which
  only SI pins still miss. In c3 the SI pins lost at most 15.6 ps of hold
  from the repaired tree to sign-off in the lane (at most 10.7 ps on hops
  inside one leaf cluster, 99% of them under 6.3 ps) and 8.6 ps at the top,
  so 18 ps covers the largest loss with 2.4 ps to spare.

.. list-table:: Hold cells in ``6_final.odb`` by the pin they protect
   :header-rows: 1

   * - class
     - lane, 1.1 (c3)
     - lane, 1.2 (c4)
     - top, 1.1 (c3)
     - top, 1.2 (c4)
   * - scan input only
     - 5,501
     - 2,103
     - 2,836
     - 864
   * - flop data input
     - 179
     - 187
     - 97
     - 121
   * - memory or lane input
     - 4
     - 0
     - 99
     - 100
   * - combinational input
     - 591
     - 868
     - 564
     - 1,166
   * - mixed
     - 451
     - 2
     - 716
     - 0
   * - all
     - 6,726
     - 3,160
     - 4,312
     - 2,251

``make check-hold-cells`` counts them on both routed levels and fails above
half of 1.1's figures (3,363 and 2,156). "Combinational input" is a hold
cell ahead of a gate, mostly the inverters, reset and enable logic in front
of a flop's D pin. The lane meets the target. The top does not, because
the cells on its other endpoints did not fall, and 1,000 of them come from
global route at its 38 ps margin, on paths that have a median of 69.1 ps of
hold at sign-off. Global route estimates the top's clock nets about a third
high, so these were needed only under its estimate. Release 1.3 takes the
top's clusters in strict arrival order (R37, as trial t5 did) and estimates
the top's clock nets at global route with their own capacitance
(``flow/rfib/clock_parasitics.tcl``). Record run t6 of 1.3 holds 3,050
hold cells in the lane and 1,839 at the top, and its global route added
562 + 79 hold buffers at the top where c4's added 1,000 + 73
(``runs/release_1_3.rst``).

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that
a late fix can be made in metal alone. The changes we expect are small: a
gate more in a comparator or flag path, a register bit added to a status
word, or a buffer or inverter for a setup or hold fix. Spares come in
clusters, and each cluster holds one of every kind, in one row:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - For
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds the cluster's inputs low, and gives an ECO a constant 0
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversions, and inverter pairs for delay
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - any two-input function, and wider ones in pairs
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - a gated select or a masked flag in one stage
   * - ``BUFx4f_ASAP7_75t_L``
     - 2
     - splitting a load or repeating a long wire for setup, and delay for hold
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - an added register bit
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1

A cluster is 4.86 um long (1.31 um2). The cells are LVT like the design's
flops, so that a spare used on a setup path is not the slowest cell on it.

Every input of a cluster, the flop's clock and data included, is held low by
the cluster's own tie cell (net ``spare_NN_low``), so no input floats and no
spare switches. Outputs are left open. Each cell is named
``spare_NN_KIND`` (``spare_07_nand1``), placed with status FIRM before global
placement and marked don't-touch together with its tie net, so that no
repair, buffer removal or legalisation moves or removes it.

Spare flops are not on a scan chain. A chain flop needs a live clock, which
would put every spare flop on the tree and in the hold repair for nothing,
and a chain that passes through a flop whose clock is tied low cannot shift.
An ECO that uses a spare flop for a register bit connects its clock to the
nearest leaf net, and the bit stays out of the chains. That costs the bit's
stuck-at coverage, which the ECO's record must state.

The clusters sit on a grid over the places where the logic is, 5 um or more
from the die edge so that the port pins stay clear. A grid point that falls
on a macro or a placement blockage gets no cluster, and the slot search
stays inside the rows, which end at the macro halos and never enter the
top's keep-out.

.. list-table::
   :header-rows: 1

   * - Level
     - Regions
     - Pitch
   * - ``rfib_lane``
     - the logic block west of the banks, the strip of 24 um under the
       banks, the 4 um-halo strip west of the state memories and a 12 um
       column east of them
     - 15 um
   * - ``rfib``
     - the horizontal channel, both arms of the vertical channel, the south
       band and the gaps between the spectrum buffers
     - 45 um

On release 1.3's floorplans the grid gives 55 clusters in the lane (72.2
um2, 1.6% of its cell area) and 29 at the top (38.1 um2, 2.0%). The four
lanes share one hardened lane, so each carries the same 55.

The reach bound follows from the grid. A cell inside a region lies at most
half a pitch from a grid point in x and in y, the kinds of a cluster lie up
to 2.4 um from its centre, and a cell in the 5 um band outside the regions
is that much further. In the lane that is 15 + 2.4 + 5 = 22.4 um, and the
bound is 25 um. At the top the south band is 41 um high with one row of
clusters along its middle, so a cell there can be 22.5 + 20.5 + 2.4 = 45.4
um away, and the bound is 50 um. The slot search may move a cluster up to 6
um from its grid point, which the bound does not cover in full. In record
run t6 the farthest cell lay 20.5 um from a spare of some kind in the lane
and 44.7 um at the top.

``make check-spares`` (``scripts/spare_reach_check.py``) first checks the
spares themselves on each routed level: every cluster of the insertion
report (``spare_cells.rpt``) whole, each cell of the plan's master, FIRM and
don't-touch, every input on its cluster's tie net, the supplies connected,
and no cell in the 5 um band, on a placement blockage or within a macro's
row halo (4 by 2 um in the lane, 1 um at the top). It then measures the
distance from every other standard cell to the nearest spare of each kind
against the bound, and lists the spares by master and their share of the
cell area. Because clusters overlap in reach, the bound alone notices the
loss of only two of the lane's 55 clusters (spare_28 and spare_53 in t6),
and the count notices any. ``tests/spare_reach_fails.sh`` shows the check
failing on copies of t6's lane without spare_53 (by the count and by reach,
34.5 um) and with ``spare_00_nand0/A`` open. The flow writes the spare list
(``spare_cells.txt``) at the final report, and the hand-off views carry it.

Functional ECO
==============

Release 1.4 changed the function of the lane in metal alone, on release
1.3's base layers (``runs/release_1_4.rst``). We took these steps, and the
next block can take them in the same order.

1. Specification first. The change is written into the specification with a
   change record, the model follows it bit for bit, and the vectors are
   generated again. The bench gets cases that tell the new rule from the old
   one, and it must fail on the released RTL and in the gate simulation of
   the released netlist before any layout work starts.
2. The smallest RTL change, in the block only. The diff against the
   released RTL is kept as ``eco/rfib_lane_1_4.patch``, and each later
   change of the lane's RTL as a patch of its own (``eco/rfib_lane_1_5.patch``
   changes only when the assertions start). The base flow copies ``rtl/lane``
   and applies the patches in reverse, newest first (``make -C flow
   lane-base-rtl``), so ``make signoff`` rebuilds the released base layers
   byte for byte although ``rtl/`` holds the new function.
3. Feasibility on the rebuilt base. We find the nets of the final netlist
   that carry the signals the change needs, in both polarities, and list
   every load that must move. Each endpoint in the changed cone is timed at
   SS for setup and at FF for hold with the sign-off SDC and sign-off's
   extracted RC, and the spares in reach are listed from
   ``spare_cells.txt``.
4. The change file. ``eco/rfib_lane_1_4.eco`` names the spares, the new
   nets, each pin that is disconnected and connected, and nets that are
   rerouted without a change of pins. ``make -C flow lane-eco``
   (``scripts/eco.sh``) applies it to the routed base in a work folder of
   its own, routes the touched nets in a scratch copy where every other net
   is held, and merges their wires back. New metal must stay inside the
   obstructions of the abstract that the top was built with
   (``scripts/eco_keepout.py``), so that this abstract stays true of the
   block. The stage checks the router's DRC over the window against the
   base and that every untouched net keeps its wires
   (``scripts/eco_wire_check.py``).
5. Views from the ECO'd block: Liberty one corner a session, GDS, netlist
   and SPEF. The LEF handed off is the base abstract, once
   ``scripts/lef_cover_check.py`` has seen every M2 to M7 shape of the ECO'd
   GDS inside it. The spare list marks the used spares and is held to the
   final netlist (``scripts/spare_list.py``).
6. The block's sign-off. Its configuration gets a ``[frozen]`` table that
   starts from the base database and keeps ports, placement, base_layers,
   clock_tree, pins, pin_order and outline, and ``files.synth`` names the
   changed RTL synthesized alone (``make -C flow lane-synth-rtl``), so that
   ``equiv`` proves the ECO against the new function. Its goals are no cell
   added, removed, resized or moved. The released setup slack is a target
   that the release record names if it is missed.
7. The parent's sign-off. In release 1.4 the top was not built again. Its
   GDS was merged again with the ECO'd lane (flow target ``top-eco-gds``),
   and its ``[frozen]`` table started from the released top's DEF and kept
   netlist, placement, base_layers, clock_tree, pins, pin_order, outline and
   every metal and via layer (both at commit a27b460). When the parent's
   RTL changes too, as in release 1.5, the parent is laid out again on the
   ECO'd block's hand-off views and signed off like any new layout.

Three things each cost a trial on 1.4. In the scratch copy the held nets
are special nets, and the router enforces no corner-spacing rule against
them, so a new wire ended 0.02 um from a held net's corner. The stage's DRC
over the window and sign-off's routing check both found it, and rerouting
the held net with the touched ones (``reroute`` in the change file) cured
it. A held net's pins are bare shapes in the scratch copy, so a scan-in pin
beside the target D pin blocked the only access until its net was rerouted
too. Finally, the router takes metal that abuts a blockage for a short, so
the keep-out starts one database unit outside the abstract's obstructions.

Wire RC
=======

Each level estimates its wires before routing with a table fitted to its own
extraction. The level's ``config.mk`` sets ``LAYER_PARASITICS_FILE`` to the
RC file that ``kit.mk`` names for it (``LAYER_PARASITICS_FILE``), and that
file sources three tables in turn:

* the kit's ``setRC.tcl``, which gives the vias and the layers that the fit
  leaves alone
* ``flow/kit/rc_fit.tcl``, which gives M8 and M9 the extraction rules'
  resistance (8.4 and 8.9 ohm/um), because the kit gives them none, which
  stops the power-grid analysis (PSM-0021)
* the level's fitted table, ``flow/kit/rc_rfib_lane.tcl`` or
  ``flow/kit/rc_rfib.tcl``, with the layer RC of M1 to M7 and
  ``set_wire_rc`` for signal and clock nets

Release 1.0, and so c2, estimated with the kit's layer table alone and with
clock wires taken as M5.

Fitted table
------------

``scripts/rc_fit.py`` fits the estimate that the flow repairs with and that
the wire-capacitance target judges. That is the global-route estimate
(``estimate_parasitics -global_routing``) on a run's ``5_1_grt.odb``,
compared with OpenRCX extraction, with the platform's rules, of the same
run's ``6_final.odb``. To learn how much wire the estimate puts on each
layer of a net, ``scripts/rc_fit_nets.py --global`` runs the estimate once
per layer, with 1 fF/um on that layer and zero on all others. The estimate
is linear in the table, so any table's estimate of a net is then a sum over
its layers (this model reproduces the check's estimate of c2 to within
5e-5 fF). On every net with more than 20 um of routed wire we fit:

* the capacitance of each layer, chosen to put the most nets within 10% of
  extraction, with the search started from a least-squares fit and from the
  kit's values
* the resistance of each layer, by least squares on the relative error,
  after the kit's via resistance is taken off the extracted total
* ``set_wire_rc``, which only the placement and tree estimates read, as the
  median per um of Steiner length, once for signal and once for clock nets

A layer that carries less than 1% of the wire keeps the kit's values. That
is M1 at both levels, which has no estimated wire, and M7 in the lane, which
has no signal wire there.

.. list-table:: Wire RC, resistance in ohm/um and capacitance in fF/um
   :header-rows: 1

   * - layer
     - kit R / C
     - ``rc_rfib_lane.tcl`` R / C
     - ``rc_rfib.tcl`` R / C
   * - M2
     - 46.2 / 0.185
     - 31.5 / 0.171
     - 29.7 / 0.153
   * - M3
     - 36.3 / 0.154
     - 32.1 / 0.174
     - 31.6 / 0.156
   * - M4
     - 20.3 / 0.189
     - 20.9 / 0.224
     - 17.9 / 0.172
   * - M5
     - 19.3 / 0.172
     - 18.6 / 0.175
     - 18.2 / 0.175
   * - M6
     - 11.9 / 0.176
     - 11.2 / 0.186
     - 10.0 / 0.093
   * - M7
     - 12.5 / 0.147
     - kit
     - 12.0 / 0.140
   * - signal nets before global route
     -
     - 25.3 / 0.208
     - 29.7 / 0.167
   * - clock nets before global route
     -
     - 19.3 / 0.161
     - 19.2 / 0.141

The two levels differ too much for one table, with 0.224 against
0.172 fF/um on M4 and 0.186 against 0.093 fF/um on M6. Both tables were
fitted on c2, which was repaired and routed with the kit's table, and the
figures below are measured on the same nets that they were fitted to. A run
that repairs with the fitted tables will buffer and route somewhat
differently, so the tables are to be refitted after the first run that uses
them, with ``scripts/rc_fit.py`` on each level's routed database (``make
rc-fit`` runs it on the lane, and the top also needs ``--liberty`` with the
lane's views).

Correlation
-----------

The target is a pre-route wire capacitance within 10% of extraction on 90%
of the nets over 20 um. ``scripts/wire_cap_check.py`` (``make
check-wire-cap``) estimates a run's ``5_1_grt.odb`` with the RC file that the
run itself sourced, as its stage logs name it, and compares every net with
the extraction of the run's routed database. It fails when the logs name no
RC file or more than one, or when the run's file (with every file it
sources) differs from this checkout's (design review R19). It
also reports the kit's table and the placement estimate for comparison.

Until release 1.1 the check compared net names as written, and the two
sides write them differently. The database keeps escaped names
(``g_bank\[3\]...``), the extraction reads them unescaped
(``g_bank[3]...``), and every escaped net was dropped, all lane nets inside
``g_bank[n]`` among them. The check therefore covered 1,516 lane and 1,704
top nets over 20 um, not 5,090 and 1,923. The 40.6% and 28.5% given for lane
c2 and top c2 in release 1.0 were measured on that subset, and with
``rc_table.tcl``, a table fitted to the routed wires that the flow never
read. ``scripts/rc_fit.py`` had the same fault, so the figures in
``runs/rc_correlation_lane.rst`` and ``runs/rc_correlation_third.rst`` also
come from subsets. Names are now unescaped on both sides
(``scripts/rc_fit.py`` and ``scripts/rc_fit_nets.py``).

.. list-table:: Nets over 20 um within 10% of extraction at global route, on c2
   :header-rows: 1

   * - estimate
     - lane c2
     - top c2
   * - nets
     - 5,090
     - 1,923
   * - kit table, with which c2 was repaired
     - 38.1%
     - 32.1%
   * - ``rc_table.tcl`` of release 1.0
     - 38.9%
     - 27.3%
   * - level table
     - 49.3%
     - 41.0%
   * - clock nets, level table
     - 25.3% of 79
     - 13.7% of 73
   * - median error, kit table
     - -6.7%
     - +12.1%
   * - median error, level table
     - +1.2%
     - -0.9%
   * - median error of clock nets, level table
     - +32.4%
     - +32.8%
   * - resistance within 10%, level table
     - 72.0%
     - 84.8%
   * - signal nets within 10% at placement, level table
     - 36.7%
     - 37.9%

Clock nets fare worst. The global-route estimate takes one per-layer table
for all nets, and ``set_wire_rc -clock`` reaches only the placement and tree
estimates (with every layer at zero and ``set_wire_rc`` at 1, the
global-route estimate returns zero). Clock wire sees less capacitance per um
than signal wire on the same layers (0.160 against 0.189 fF/um in the lane,
0.134 against 0.162 fF/um at the top), while its global-route length is only
3 to 5% long. Clock nets therefore stay about a third high at global route,
and the tree's arrivals come out late. Over all clock pins at SS without
OCV, the global-route arrival less the extracted one has a median of
+60.2 ps in the lane and +47.5 ps at the top (p90 98.7 ps) with the level
tables, against +45.6 and +61.5 ps with the kit's table. Capacitance is the
main cause. With every layer's capacitance divided by 1.3 the top's median
falls to 14.6 ps, and with the resistance halved only to 24.5 ps.

The late clock shows in the timing. The top's worst setup path at global
route runs from ``u_core_reset/stable`` to the clock gate of
``u_stream_out/g_gate[1]``. Its capture clock is 76 ps late, its launch
clock 38 ps late and its data 24 ps fast, so the worst slack at SS without
OCV reads +71.1 ps with the level table (+50.3 ps with the kit's) where
extraction gives +8.2 ps. In the lane the same comparison gives -8.3 ps
(kit -0.5 ps) against +21.6 ps.

We also built a table with M4 and M5 scaled until the clock nets' median
error was zero and the other layers refitted. It brought the top's clock
arrivals to -3.6 ps at the median (p90 +20.1 ps), but only 37.2% of the top
nets and 34.2% of the lane nets stayed within 10%, the lane's figure below
the kit's table. It was not adopted, because it gives up that accuracy on
the signal nets, which are over 96% of the nets at both levels.

What remains after the fit is capacitance per um that varies from net to
net, not wire length. At the top, 91% of the nets have a global-route length
within 10% of their routed length, while their capacitance per um ranges
from 0.117 to 0.194 fF/um, with the neighbours setting most of it. One value
per layer cannot carry that, and on the global routes of these runs a
per-layer table reaches about 50% at best. The release 1.0 records found the
same limit on their subsets. A search that maximized the count layer by
layer reached 63.5% on the routed wires and 53.0% at global route of the
lane rc copy (``runs/rc_correlation_lane.rst``), and global-route layer
capacities set from what detailed routing reaches gave at best 43.7% on lane
r6 (``runs/rc_correlation_third.rst``). Meeting the target needs an
estimate that knows each net's neighbours. The target is missed at both
levels and stands in ``signoff/pending``.

Stage margins
=============

Placement, clock tree and global route each repair setup and hold with a
margin, which must cover the slack that the stage still loses before
sign-off. The target is a margin that covers each stage's loss on the
level's 500 worst sign-off endpoints, none above 80 ps (8% of the period),
and a global-route setup slack within 30 ps of sign-off on those endpoints.

Each margin is c2's largest loss for its check and stage, rounded up to
the next ps and held at the 80 ps cap, with the two hold exceptions given
below the table. The variables are
``LANE_PLACE_SETUP_MARGIN``, ``LANE_CTS_SETUP_MARGIN``,
``LANE_ROUTE_SETUP_MARGIN`` and ``HOLD_SLACK_MARGIN`` in
``flow/rfib_lane/config.mk``, and ``RFIB_*_MARGIN`` in
``flow/rfib/config.mk``. Scan inputs have ``SCAN_HOLD_MARGIN`` at both
levels (see "Scan chains and hold").

.. list-table:: Margins of release 1.1 and the losses of c2 they come from (ps)
   :header-rows: 1

   * - check, stage
     - lane margin
     - lane c2 loss
     - top margin
     - top c2 loss
   * - setup, placement
     - 80
     - 267.8
     - 80
     - 422.9
   * - setup, clock tree
     - 80
     - 273.9
     - 80
     - 157.1
   * - setup, global route
     - 47
     - 46.5
     - 80
     - 86.0
   * - hold, clock tree
     - 25
     - 23.3
     - 30
     - 45.4
   * - hold, global route
     - 25
     - 10.6
     - 38
     - 37.4

The lane has one hold margin for both stages, and 25 ps covers both losses.
The top's tree keeps 30 ps of hold and not the 46 ps that its loss asks for.
A 50 ps hold margin at the tree (top run r6) made 3,125 endpoints violate
and ran out of buffers (RSZ-0060) on scan hops between the gated branches of
``u_stream_out``, where setup leaves no room to pad that far. The tree's
largest loss is on the s_axis input registers (``u_stream_in/west_data``),
which lose at most 37.4 ps from global route, so the 38 ps there repairs
what the tree leaves. The setup margins at placement and at the tree of both
levels, and at global route of the top, are held at the cap and do not
cover c2's losses.

c2 ran with the kit's table, with fixed clock leads and with the earlier
slew targets, so its losses are not those of the present flow. Those of the
first run of this flow are under "Losses of the 1.1 flow" below.

Clock groups
------------

Until the tree is built, the flow times with ideal clocks. To let repair see
the skew that the tree will build, the flow SDCs
(``constraints/rfib_lane_flow.sdc`` and ``constraints/rfib_flow.sdc``) give
each clock group the latency that the previous routed run measured at SS,
against the clock's mean register arrival. The groups are the free
registers, each clock gate, the registers behind each gate, each memory and,
at the top, each lane clock pin. ``constraints/clock_groups.tcl`` finds each
group's pins by query and applies the level's table
(``constraints/rfib_lane_clock_groups.tcl`` or
``constraints/rfib_clock_groups.tcl``). The floorplan's last hook
(``flow/common/clock_groups.tcl``) applies it, after ORFS has removed dead
logic and split the tie cells, because latencies applied at synthesis stayed
on pins that the floorplan deleted and reappeared under the names of new
tie cells (design review R22). A group that has no pin stops the flow, and
so does a clock gate or memory of the netlist that has no entry (R23). At
the top the lanes' entries are applied only when the lane's view has a
``max_clock_tree_path`` arc, which the placed-lane abstract of CI lacks
(R24). The ``cts_pre.tcl`` of each level removes the latency of every pin
before the tree is built, and from there on the clocks are propagated
(R21). After every stage ``scripts/stage_constraint_check.sh`` fails the
flow on any ``STA-0363`` (a constraint that matches nothing) in a stage log,
and on any pin latency in the SDC of the tree or a later stage. Note that
ORFS's floorplan repair runs before the last hook and so times without the
groups.

``scripts/clock_groups.tcl`` writes the tables from a routed run's netlist
and SPEF with the functional SDC (``make clock-groups RUN=name``). The
present tables come from c2.

.. list-table:: Clock groups of ``clk`` from c2, latency at SS against the mean register arrival (ps)
   :header-rows: 1

   * - level
     - group
     - latency
   * - lane
     - free registers
     - +3.0
   * - lane
     - 32 gates of ``u_search/u_rebin``, clock pin
     - -84.8 to -81.9
   * - lane
     - registers behind those gates
     - -0.2 to +5.7
   * - lane
     - gates of ``u_search/u_array``, ``u_search/u_load_gate`` and
       ``u_search/u_window``, clock pin
     - -159.8, -153.5 and -119.5
   * - lane
     - 8 histogram and 4 state memories
     - -101.9 to -79.8
   * - top
     - free registers
     - +9.3
   * - top
     - 6 gates of ``u_stream_out``, clock pin
     - -142.8 to -97.3
   * - top
     - 3 spectrum buffers
     - +28.1 to +35.1
   * - top
     - 4 lane clock pins
     - -245.0 to -243.7

The groups replace the two fixed leads of release 1.0, 90 ps on the lane's
memories and the lanes' insertion delay from their slow view on the top's
lane clock pins (301 ps in c2). Those left the clock gates at their ideal
arrival. In c2 the enables of the ``u_rebin`` gates were the lane's worst
class at placement, with a clock part of about 113 ps, because at sign-off
the gates' clock pins sit early in the tree.

Slew target
-----------

Slew and capacitance repair aim 40% and 20% under the Liberty limits
(320 ps of slew) at every stage of both levels (``SLEW_MARGIN`` and
``CAP_MARGIN``). Release 1.0 aimed 20% and 10% up to the tree and 40% and
20% only at global route, after lane r4 had ended with 44 pins over the
limit (worst 404 ps) where global route had seen at most 256 ps. That step
alone made the repair after global routing buffer nets that placement and
the tree had left alone and whose timing they had already repaired, and no
earlier margin could allow for those buffers.

.. list-table:: Slew repair after global routing, first pass
   :header-rows: 1

   * - run
     - lane
     - top
   * - c2, release 1.0
     - 775 buffers in 305 nets
     - 226 buffers in 146 nets
   * - t1, release 1.1
     - 298 buffers in 108 nets
     - 13 buffers in 9 nets

Measuring the losses
--------------------

``scripts/stage_margins.py`` (``make check-margins``) times each stage as
the flow ran it. The databases ``3_place``, ``4_cts`` and ``5_1_grt`` are
read with the SDC that ORFS wrote at the end of the stage, which holds the
hooks' settings such as the clock latencies, with the RC file that the
stage logs of the run name, and with the stage's own estimate (placement, or
global routing for ``5_1_grt``). The script fails as ``wire_cap_check.py``
does when that file cannot be found or differs from the checkout's. The final database is timed as sign-off times it,
with the functional SDC and the extracted SPEF. Setup is taken at SS and
hold at FF. The loss of an endpoint is its slack at the stage less its slack
at sign-off, and a stage's margin is the largest loss (100th percentile),
since a margin that leaves even one of the 500 uncovered lets repair stop
short on a path that then fails. The script also groups the 50 largest
losses of each stage into endpoint classes, by hierarchy two levels deep and
by kind of pin.

The method of release 1.0 timed every stage with the functional SDC and
``rc_table.tcl``, so it saw neither the flow's clock leads nor the flow's
RC. It also took the launch clock from the first clock pin of a cell, which
is wrong for a memory with a read and a write clock, took 0 for an ideal
clock, and kept the last line of an endpoint that several path groups list,
where the worst now stands. On c2 the present method reproduces sign-off's
worst slacks to 0.1 ps (lane +21.9 ps setup and +18.5 ps hold, top +8.2 and
+13.1 ps). c2's stages are timed with c2's own RC, the kit's table with
clock wires as M5.

.. list-table:: Losses of lane c2 (ps)
   :header-rows: 1

   * - check, stage
     - margin in c2
     - release 1.0 method, p90 / p100
     - present method, p50 / p90 / p100
   * - setup, placement
     - 40
     - 182.3 / 360.3
     - 42.4 / 122.7 / 267.8
   * - setup, clock tree
     - 20
     - 91.3 / 276.3
     - -4.3 / 69.9 / 273.9
   * - setup, global route
     - 40
     - 22.4 / 41.1
     - -27.5 / -10.3 / 46.5
   * - hold, clock tree
     - 25
     - 2.8 / 23.2
     - 0.4 / 3.5 / 23.3
   * - hold, global route
     - 25
     - 2.7 / 6.9
     - 1.1 / 3.1 / 10.6
   * - global-route setup against sign-off, largest gap either way
     -
     - 47.4
     - 69.7

.. list-table:: Losses of top c2 (ps)
   :header-rows: 1

   * - check, stage
     - margin in c2
     - release 1.0 method, p90 / p100
     - present method, p50 / p90 / p100
   * - setup, placement
     - 50
     - 114.0 / 213.6
     - 31.7 / 116.8 / 422.9
   * - setup, clock tree
     - 30
     - 83.8 / 160.5
     - 11.3 / 66.8 / 157.1
   * - setup, global route
     - 50
     - 84.6 / 112.6
     - 4.9 / 48.6 / 86.0
   * - hold, clock tree
     - 15
     - 2.9 / 28.7
     - -8.4 / 3.8 / 45.4
   * - hold, global route
     - 30
     - 6.5 / 47.5
     - 2.1 / 6.5 / 37.4
   * - global-route setup against sign-off, largest gap either way
     -
     - 141.5
     - 191.4

The gaps between global route and sign-off now come from endpoints where
global route is too pessimistic (a negative loss). In the lane that is
``u_normalizer_y/level[9]/D`` at -69.7 ps, with a data part of -59.0 ps. At
the top it is ``u_core_status/spectra[13]/D`` at -191.4 ps (clock part
-67.5 ps, data part -123.9 ps), whose worst path starts at
``u_stream_out/out_last`` at global route and at ``stage_valid[5]`` at
sign-off. Both gaps, the setup losses at placement and at the tree of both
levels and the top's at global route are over the target, which c2
therefore misses. It stands in ``signoff/pending``.

Endpoint classes
----------------

.. list-table:: Main classes among the 50 largest setup losses of each stage, c2
   :header-rows: 1

   * - level, stage
     - class
     - endpoints
     - largest loss (ps)
     - where the loss lies
   * - lane, placement
     - ``u_search/u_rebin`` clock-gate enables
     - 32
     - 236.1
     - clock and data about equal (113 and 109 ps at the median), the
       gates' clock pins being early in the tree
   * - lane, placement and tree
     - histogram memory ``wd_in``
     - 2
     - 267.8 and 273.9
     - data (251.6 and 266.8 ps at ``g_bank[5]`` ``wd_in[76]``), down to
       20.9 ps from global route
   * - lane, clock tree
     - ``g_bank`` flops
     - 16
     - 93.3
     - data
   * - lane, global route
     - ``g_bank`` flops
     - 28
     - 21.2
     - data, with the clock part about 13 ps in their favour
   * - lane, global route
     - ``u_search`` flops
     - 9
     - 46.5
     - data (56.2 ps at ``load_word[72]``)
   * - top, placement
     - ``u_zero_dm`` flops
     - 23
     - 422.9
     - both, on paths from the lanes' outputs (``sum_value[37]`` from
       ``u_lane2/out_y[0]``, clock 120.3 ps, data 302.6 ps)
   * - top, placement
     - ``scan_out`` ports
     - 16
     - 402.8
     - data
   * - top, clock tree
     - ``u_stream_out`` sync-reset flops
     - 36
     - 100.6
     - data
   * - top, clock tree
     - spectrum buffer ``wd_in``
     - 9
     - 157.1
     - data (146.1 ps at ``g_buffer[2]`` ``wd_in[45]``)
   * - top, global route
     - ``u_spectrum_buffer`` sync-reset flops
     - 17
     - 66.2
     - clock (56.6 ps at ``read_select[0]``)
   * - top, global route
     - ``u_stream_out`` flops
     - 16
     - 58.1
     - clock
   * - top, global route
     - ``scan_out`` ports
     - 8
     - 86.0
     - both (clock 37.3 ps, data 48.6 ps at ``scan_out[11]``)

Hold losses are small on most endpoints. In the lane the largest class is
the scan hops of ``u_search/u_rebin`` (SI pins, up to 15.5 ps from the tree
and 10.6 ps from global route), and the single worst endpoint is
``u_normalizer_x/limit_high[14]`` SI at 23.3 ps from the tree. At the top the
worst are the s_axis input registers (``u_stream_in/west_data`` D pins, up
to 45.4 ps from the tree and 37.4 ps from global route), almost all of it
data part.

Clock and data parts
--------------------

``scripts/stage_margins.py`` also splits each endpoint's loss. The clock part
is the change in skew between the launching and capturing clock pins of the
endpoint's sign-off path, and the data part is the rest (wires and cells,
pessimism removal, and a different worst path at the stage). Each
percentile is taken on its own, so the parts need not add up to the loss.

.. list-table:: Losses of c2 split into clock and data parts, p50 / p90 / p100 (ps)
   :header-rows: 1

   * - check, stage
     - lane clock
     - lane data
     - top clock
     - top data
   * - setup, placement
     - 57.4 / 60.5 / 180.7
     - 2.5 / 72.6 / 251.6
     - 115.8 / 140.5 / 249.9
     - -57.4 / 64.6 / 345.1
   * - setup, clock tree
     - -6.0 / -4.0 / 7.4
     - 3.1 / 81.9 / 266.8
     - 0.5 / 25.5 / 26.9
     - 8.6 / 71.8 / 146.1
   * - setup, global route
     - -9.0 / -6.7 / 5.6
     - -17.7 / 2.2 / 56.2
     - -0.1 / 64.4 / 67.6
     - -12.8 / 6.6 / 48.6
   * - hold, clock tree
     - -0.9 / 1.2 / 7.9
     - 1.4 / 2.8 / 23.2
     - -2.0 / 2.7 / 9.7
     - -7.3 / 4.9 / 39.5
   * - hold, global route
     - -2.4 / -0.6 / 9.7
     - 3.4 / 4.8 / 10.6
     - -4.0 / 1.2 / 8.7
     - 9.0 / 12.0 / 32.9

What the losses cover
---------------------

A placement margin has to cover everything that happens to a path after
placement: the clock tree replacing the ideal clock, the wires of the tree
and of routing replacing the placement estimate, and the cells that later
repairs add. A tree margin covers routing and extraction, and a global-route
margin only the difference between global and detailed routes and the
extraction.

At placement the clock part of c2 is large at both levels (57.4 ps in the
lane and 115.8 ps at the top at the median), although c2's SDCs already led
the memories and the lane clock pins. That is the skew of the clock gates
and of the branches behind them, which the fixed leads did not describe and
the clock groups now do.

From the tree on, the lane's clock part stays under 10 ps, so its setup
loss is data delay, up to 266.8 ps at the tree and 56.2 ps at global route.
Earlier lanes lost most on the broadcast nets between the refresh engine and
the eight banks, which detailed routing made up to 27% more resistive and
20% more capacitive than their global routes (lane rc copy), and lane r6
needed a swap of 14 cells to LVT after routing. Each bank now registers its
maintenance selects and takes the write data into its own read register
(``runs/rtl_freeze.rst``), and in c2 the bank flops lose at most 21.2 ps
from global route. A wide broadcast in a next block is best registered at
its loads in the same way, rather than covered by a margin.

At the top the clock part from global route reaches 67.6 ps (64.4 ps at
p90). The global-route estimate puts the clock nets about a third high and
the tree's arrivals late (see Correlation), and where a path's capturing
clock is later than its launching clock that reads as slack that sign-off
does not find. The level tables leave the clock nets as high, so this part
stays and the top's global-route setup margin has to carry it.

Losses of the 1.1 flow
----------------------

``make check-margins`` on the first run of this flow (record run t2, whose
layouts clean run c3 repeats byte for byte, ``runs/release_1_1.rst``) gives
these setup losses at the worst endpoint, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - tree
     - global route
     - global route from sign-off
   * - rfib_lane
     - 219.5
     - 98.0
     - 24.9
     - 58.2
   * - rfib
     - 376.3
     - 243.1
     - 136.2
     - 136.2

The lane's tree loss fell from 273.9 ps to 98.0 ps, and the write data into
its histogram macros left the 50 largest losses. What is left in the lane
is the reset net, which only repair buffers and whose tree grows after
placement: ``rst_n`` into the banks' synchronous-reset flops and the search
engine's gate enables, 97 to 193 ps of data at placement. The clock part at
placement is now about 60 ps on every endpoint, the OCV of the tree and the
reference register's arrival, which ideal clocks do not carry. At the top the
spectrum buffers' write data, zero_dm's sum from the lanes and the
``scan_out`` ports lose 230 to 350 ps of data from placement and the tree,
and at global route the clock part of the ``scan_out`` ports is 82.5 ps,
from clock nets estimated about a third high. Hold lost at most 15.6 ps in
the lane and 42.6 ps at the top's global route, against its 38 ps margin.

In release 1.2 (clean run c4, ``runs/release_1_2.rst``) the losses are
205.5, 94.1 and 25.7 ps in the lane, 39.3 ps from sign-off at global route,
and 398.3, 199.9 and 94.4 ps at the top, 94.4 ps from sign-off. The classes
are the same. Hold lost at most 15.0 ps at either level and stage, since
the 500 worst hold endpoints are now mostly scan hops, which lose little.

A next block should take these tables as the expected size of the losses in
this flow, not as margins to copy, and measure them again with ``make
check-margins`` on its first routed run.
