==========================================
Lane RC fit, wire capacitance and margins
==========================================

We routed a copy of the lane's global-routed database (build/lane/main
``5_1_grt.odb`` of 21:29, 28,400 nets, 4:3 outline of 223.6 x 143.4 um) with
the stock detailed router, which finished with no violation. On that layout we
fitted the layer RC (``scripts/rc_fit.py``), checked the pre-route wire
capacitance (``scripts/wire_cap_check.py``) and measured the stage margins
(``scripts/stage_margins.py``). Extraction is OpenRCX with
``rcx_patterns.rules`` and the kit's cut resistances, as sign-off does it.
Slack is in ps.

Fitted table
============

The fit uses the 1,629 nets over 20 um, 67 of them clock nets. Resistance is
per um of routed wire after the kit's via resistance, which the extraction
reproduces (17.6 ohm on V1 against the kit's 17.2).

.. list-table::
   :header-rows: 1

   * - layer
     - share of wire
     - kit R (kohm/um)
     - fitted R
     - kit C (fF/um)
     - fitted C
   * - M2
     - 20.6%
     - 0.0462
     - 0.0301
     - 0.185
     - 0.180
   * - M3
     - 23.4%
     - 0.0363
     - 0.0318
     - 0.154
     - 0.146
   * - M4
     - 31.7%
     - 0.0203
     - 0.0183
     - 0.189
     - 0.203
   * - M5
     - 10.9%
     - 0.0193
     - 0.0191
     - 0.172
     - 0.136
   * - M6
     - 13.3%
     - 0.0119
     - 0.0119
     - 0.176
     - 0.220

M1 and M7 carry no lane signal wire and keep the kit's values. The single
values for the placement estimate came out at 0.0215 kohm/um and 0.173 fF/um
for signal nets, and 0.0196 kohm/um and 0.154 fF/um for clock nets. The fitted
resistance is within 10% of extraction on every net. M2 was 35% too resistive
in the kit's table.

Wire capacitance
================

.. list-table::
   :header-rows: 1

   * - estimate
     - within 10%
     - error p10
     - p50
     - p90
   * - global route, kit table
     - 39.0%
     - -0.176
     - 0.000
     - +0.357
   * - global route, fitted table
     - 47.8%
     - -0.150
     - -0.004
     - +0.313
   * - placement, fitted table
     - 32.9%
     - -0.307
     - -0.111
     - +0.161
   * - routed wires, fitted table
     - 57.6%
     -
     -
     -

The target (90% of nets within 10%) is missed by far, and no per-layer table
can meet it. On these nets coupling makes up 45 to 71% (p10 to p90) of the
extracted capacitance, so the capacitance per um of routed wire spreads from
0.146 to 0.221 fF/um, with the neighbours and not the layers setting most of
it. Even on the routed wires
themselves, with no global-route error, the fitted table puts only 58% of
the nets within 10%. A search that maximized that count directly, layer by
layer, reached 63.5% on the routed wires and 53.0% at global route, so 90% is
out of reach for any per-layer table. Meeting the target needs an estimate
that knows each net's neighbours, which OpenROAD does not have before
detailed routing.

Stage margins
=============

The margin of a stage is the largest slack loss (100th percentile) from that
stage to sign-off on the 500 worst sign-off endpoints, setup at SS and hold at
FF, all with ``constraints/rfib_lane_func.sdc``.

.. list-table::
   :header-rows: 1

   * - check
     - stage
     - loss p90
     - loss p100
     - flow's margin
   * - setup
     - placement
     - 253.2
     - 462.5
     - 40
   * - setup
     - clock tree
     - 150.1
     - 341.5
     - 20
   * - setup
     - global route
     - 40.2
     - 133.9
     - 10
   * - hold
     - clock tree
     - 3.3
     - 12.6
     - 8
   * - hold
     - global route
     - 1.9
     - 6.9
     - 8

Sign-off WNS was -195.7 ps, against -141.7 at global route with the fitted
table. The fitted table correlates worse at global route than the kit's did:

.. list-table::
   :header-rows: 1

   * - table at global route
     - setup loss p90
     - setup loss p100
     - hold loss p100
   * - kit (``build/kit/set_rc.tcl``)
     - 15.5
     - 108.6
     - 10.5
   * - fitted
     - 40.2
     - 133.9
     - 6.9

The fit is right for the routed wires, but the detailed router takes longer
and lower paths than the global routes, and the kit's 35% excess on M2
resistance happened to make up for that. A table fitted to the global routes
themselves (per-layer guide lengths against extraction) was tried and did
no better on capacitance (38.9% of nets within 10%). Of the 500 endpoints, 122 lose more than 30 ps after global route:
82 are memory write-data pins (``g_bank[*].u_bank/u_sram/u_macro/wd_in``) and
40 are the search engine's ``load_word`` registers. Both are fed by long
buffered broadcast nets of 35 to 45 fF driven by BUFx16f. On
``u_search/load_word[57]``, for example, the three buffer stages of the
``return_bank`` select take 96, 109 and 184 ps at global route and 122, 150
and 237 ps after extraction, because the routed nets are up to 27% more
resistive and 20% more capacitive than their global routes. We have not split
the placement and clock-tree losses into clock and wire parts.

What was not checked
====================

The layout is our own route of a database that the lane flow has since
replaced, and the figures must be repeated on the final lane. The feed points
in ``signoff/rfib_lane.power.toml`` and ``signoff/rfib.power.toml`` were
generated from this lane and from the top's run5 global route, and were read
by ``signoff validate`` only, and no IR-drop run had used them then.
