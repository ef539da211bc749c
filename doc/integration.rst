=================
Integration notes
=================

The chip sees Quillwort-RFIB as one hard block, ``rfib``, of 458.406 x
344.790 um in ASAP7. Inside it are four placed copies of the hardened lane
``rfib_lane``, the three spectrum-buffer SRAMs, and the top's logic in the
12 um channels between the lanes and in a 46 um band along the south edge.
The filterbank feeds it from the west, the dedisperser takes its output on
the east, and the register ring, the clocks, the resets and scan enter from
the north. What the ports carry is in :doc:`interface`, and the function
behind them in :doc:`specification`.

The figures here come from release 1.5 (``runs/release_1_5.rst``), from
its record run t7 unless a table names another run. Release 1.5 lays out
the top again and keeps the lane of release 1.4, which is 1.3's lane with
an ECO in metal, so the lane's own layout figures are those of record run
t6 of 1.3 (``runs/release_1_3.rst``) and clean run c6 of 1.4
(``runs/release_1_4.rst``). Both levels end in SIGNOFF PASS. The block is
not signed off, because our own checks of pre-route wire capacitance and
stage margins fail as they did in every release. These misses stand in
``signoff/pending`` and the design review (see :doc:`baseline`).

Release 1.5
===========

Release 1.5 mends two faults of the top. After an alignment error, a tlast
that comes less than three cycles after the last accepted beat no longer
ends the resynchronization, so the shortest restart loses no histogram
increment (:doc:`specification`, Beat alignment). Each reset now reaches
every flop of its domain on one clock edge, the third after the port falls
(the fourth when the synchronizer resolves late), and the outputs clear on
that edge (:doc:`interface`, Resets). For the chip this means that the
filterbank must leave three cycles between the last beat that the block
accepted and the tlast that ends a resynchronization (:doc:`specification`,
Beat alignment), that ``m_axis_tvalid`` and
``ring_out_valid`` fall two edges later than in 1.4, and that a ring write
whose frame ends in the two ``ring_clk`` edges before the ring domain
enters reset is executed.

What the chip takes from 1.5:

* a new top GDS, netlist, LEF and Liberty, from a new layout of the top;
* the lane's views of 1.4. The lane's layout is release 1.4's ECO'd lane,
  rebuilt byte for byte, and its LEF is still the base lane's abstract of
  1.3, which covers every shape of the ECO;
* the lane's spare list of 1.4, with the five spares of its ECO marked
  ``used:rfib_lane_1_4``, and a new spare list of the top.

Release 1.4's views are superseded at the top. Release 1.4 changed zero
mode in metal on the lane (``runs/release_1_4.rst``).

Views
=====

``make views`` writes the views for the chip into ``build/handoff/rfib/``,
and those of the lane into ``build/handoff/rfib_lane/``. Each folder holds
the GDS, an abstract LEF, Liberty at SS, TT and FF (one corner a session,
from an SDC without driving cells), the final netlist, SPEF for each corner
and the SDC of each mode. ``MANIFEST.tsv`` beside them names each file's
generator, command, run and commit. None of these files is kept in the
repository.

.. list-table:: Hand-off views of the top (the lane's are named alike)
   :header-rows: 1

   * - file
     - contents
   * - ``rfib.gds``
     - the top's final GDS with the lane GDS merged in
   * - ``rfib.lef``
     - abstract of the block's own shapes, grown by four track pitches (the
       lane's is the base lane's abstract of 1.3, which covers the ECO)
   * - ``rfib.v``
     - final netlist, with the lanes as ``rfib_lane`` cells, whose netlist
       is ``rfib_lane.v``
   * - ``rfib_slow.lib``, ``rfib_typical.lib``, ``rfib_fast.lib``
     - timing model of each corner, built on the lane's view of the same
       corner
   * - ``rfib_slow.spef``, ``rfib_typical.spef``, ``rfib_fast.spef``
     - one OpenRCX extraction, copied for each corner
   * - ``rfib_func.sdc``, ``rfib_shift.sdc``
     - copies of the constraints in ``constraints/``
   * - ``rfib_scan_order.txt``
     - every chain's flops in shift order (see Scan)
   * - ``rfib_spare_cells.txt``
     - every spare cell with its master, lower-left corner in um,
       orientation and use (see Spare cells and ECOs)

The lane's LEF and Liberty are written by the flow's ``lane-views``. The
top's flow and sign-off read the hand-off views of the ECO'd lane. The
views of release 1.5 were written in record run t7 from clean trees, with
the spare lists and scan orders among them (14 files for the lane at
d62f041 and 13 for the top at dd9c6ea, in ``MANIFEST.tsv``). The lane's views come from the ECO'd lane, except its
LEF, which is the base lane's abstract of 1.3. The lane's
folder also holds ``rfib_lane.spef``, the same extraction as its three
corner files.

Two things need the chip's attention. The SRAM macros (``fakeram_256x128``,
``fakeregfile_128x64`` and ``fakeram_256x64``) are empty cells in both GDS
files, because the kit gives them LEF and Liberty only. Both SDC files also
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets the
port budgets from the mean clock arrival (see Clocks), so the chip's timing
set-up must provide that procedure or replace it by a fixed edge.

Outline and pins
================

Coordinates are in um from the south-west corner of the die.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - figure
     - run
   * - die
     - 458.406 x 344.790, 158,054 um2, aspect 1.330
     - top c4
   * - core
     - 0 to 458.352 by 0.540 to 344.520
     - top c4
   * - lanes (223.182 x 143.370 each)
     - ``u_lane1`` R180 at (0, 46.000), ``u_lane3`` MX at (235.182, 46.000),
       ``u_lane0`` MY at (0, 201.370), ``u_lane2`` R0 at (235.182, 201.370)
     - top c4, lane c4
   * - channels
     - x 223.182 to 235.182 and y 189.370 to 201.370, 12.000 wide
     - top c4
   * - spectrum buffers (16.72 x 42 each)
     - at x 259.203, 285.923 and 312.643, y 0.576
     - top c4
   * - keep-out
     - x 209.203 to 249.203, y 0 to 40
     - top c4

The keep-out is the 40 um square for the chip's process monitor, centred on
the south edge. It holds no cell, macro or signal wire, and the database
keeps it as a placement blockage and as routing obstructions on M1 to M7.
The top's M8 and M9 supply straps pass over it, so a monitor that needs
those layers free must say so before the next layout.

The signal pins are on three edges, near the ends of the channels. The lane
pins are on M4 along the lane edge that faces the vertical channel, between
1.98 and 19.84 um from the lane's corner at the crossing, 0.192 um apart
(lane c4). Each is 0.528 um long. The lane keeps its own wiring out of the
outer 0.288 um of that edge, and its abstract is open up to 0.32 um from the
edge on M2 to M6, so the top's wires reach the outer end of every pin. The
lane pins are reached only from the top.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place
     - run
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (130 pins)
     - M4, one pin on each track
     - y 192.25 to 198.44, the mouth of the horizontal channel
     - top c4
   * - east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast`` (39 pins)
     - M4
     - y 42.11 to 45.76, the east end of the south band
     - top c4
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*`` (18),
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (62 pins)
     - M5 (22 pins) and M7 (40)
     - x 223.44 to 234.97, the mouth of the vertical channel
     - top c4
   * - south
     - none
     -
     -
     -

Pin places are taken at the centre of each pin. The west pins fill the M4
tracks of the channel mouth, and the north pins are two tracks apart, since
the clock nets' non-default rule doubles their spacing.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, signed off at 0.63 V at
SS. The chip connects to the top's M9 straps, which are the block's supply
pins. The grid below them has three levels:

* Each lane has M1 and M2 rails, M5 and M6 straps, and brings its supply out
  as vertical M7 straps, 0.544 um wide, every 2.7 um per rail.
* The top lays horizontal M8 straps, 2 um wide, every 10 um per rail over
  the whole die. They land on the lanes' M7 straps, placed so that all four
  lanes, two of them mirrored in y, see the landings at the same heights
  (``scripts/ir_sources.py`` checks it).
* Vertical M9 straps, 2 um wide, every 10 um per rail, run the full height
  of the die above the M8 straps. Both layers are at the deck's maximum
  width, and the top routes no signal above M7.

We assumed the chip's bumps at one site per rail every 40 um in both
directions on the M9 straps, with ``VSS`` sites on the next ``VSS`` strap
east of each ``VDD`` column and half a pitch higher (``VDD`` at
y = 10 + 40j, ``VSS`` at y = 30 + 40j). That gives 108 ``VDD`` and 96
``VSS`` sites. Each site is taken as a 16 um pad on its strap, fed every
2 um along it, which gives the 972 and 864 points of
``signoff/rfib.power.toml``. The lane's IR check is fed only where the top's M8
straps cross the lane's M7 straps, at 1,148 points per rail
(``signoff/rfib_lane.power.toml``), and the M7 run between landings counts
in the lane's share. Both files are generated by ``scripts/ir_sources.py``
from the layouts (``make ir-sources``), and a chip grid with a different
bump pitch needs them generated again.

The 3% static IR-drop budget is shared out as 1% in a lane and 2% at the
top, since the drops add. Power is from the sign-off power check at SS on the
activity of the testbench's ``workload`` run (68.9 us of sustained input).
The top's power and IR checks count each lane at the 83.66 mW of the lane's
own power check, so the top's drop is that of the whole block's current
through the top's grid.

.. list-table:: Power and IR drop at SS
   :header-rows: 1

   * - level
     - power (mW)
     - IR share
     - drop VDD
     - drop VSS
     - run
   * - ``rfib_lane``, each of four
     - 83.66, of which 71.97 in the twelve macros
     - 1.0%
     - 0.479%
     - 0.486%
     - lane c4
   * - ``rfib``, top cells and buffers
     - 19.55, of which 14.46 in the three buffers
     - 2.0%
     - 1.044%
     - 1.086%
     - top c4
   * - whole block
     - 354.18 (four lanes and the top)
     - 3%
     - 1.523%
     - 1.572%
     - lane c4, top c4

The whole block's drop was not measured in one flat analysis. Its row adds
the worst drop of each level, which is the most that the two can give
together. The worst points of the top are at the spectrum buffers (``VDD``
at x 267.6, y 21.7 by the first buffer, ``VSS`` at x 321.0, y 21.4 by the
third). The lane's worst ``VDD`` point is at a large repair buffer of the
state store (``u_state/wire6403``, x 15.6, y 3.5 in the lane), just west of
the first state macro by the lane's south-west corner. Its worst ``VSS``
point is at the clock buffer of the first pair of histogram macros
(``clkbuf_memory_0``, x 73.7, y 56.2), just below the macro row.

Clocks
======

``clk`` is the 1.0 GHz core clock, the 8.0 GS/s ADC clock divided by eight
outside the block. It enters on M5 at x 233.4 on the north edge. The top's
tree, built by ``flow/rfib/clock_tree.tcl``, starts at the north mouth of the
vertical channel and feeds the top's registers in the channels and in the
south band, with the clock gates of ``stream_out`` and the spectrum buffer
beside their registers in the band. Each spectrum buffer hangs on the
nearest leaf of the register tree with a buffer of its own. The four lane
clock pins lie near the crossing, 24.7 um from its centre (top c4), and get
a branch of their own there: one buffer at the centre, fed straight from the
port, drives one buffer beside each lane pin. The script puts delay buffers
in front of that branch where needed, so that the lane pins lead the top's
registers by the lanes' own insertion delay and the lanes' registers and
the top's are clocked together. That delay is read from the lane's slow
view (``max_clock_tree_path`` in ``rfib_lane_slow.lib``, 307.2 ps for lane
c4). Top c4 needed one delay buffer there, and top c3 none.

Before the tree exists, the flow SDCs of both levels give each clock group
(free registers, each clock gate and its registers, the SRAMs and the lanes'
clock pins) the latency that c2 measured at SS, through
``constraints/clock_groups.tcl`` and the tables
``constraints/rfib_clock_groups.tcl`` and
``constraints/rfib_lane_clock_groups.tcl``. The flow removes these latencies
just before it builds the tree, and the hand-off SDCs carry none.

``ring_clk`` is the 100 MHz register-ring clock, asynchronous to ``clk``,
and enters on M7 at x 230.7. Its separate tree feeds the ring node and the
ring side of the two synchronizers. The two clocks meet only in
``config_sync`` and ``status_sync``.

Insertion delay is from the block's clock pin to the clock pins of its
registers, measured on the final netlists with extracted parasitics by
``scripts/clock_tree.tcl`` (``make check-clock-tree``), flat for the top with
its four lanes. Skew is the spread of those arrivals.

.. list-table:: Clock insertion delay and skew (ps)
   :header-rows: 1

   * - clock pins
     - SS
     - TT
     - FF
     - run
   * - ``clk``, all 18,285 flops of the block
     - 435.0 to 525.0 (89.9)
     - 331.5 to 406.6 (75.1)
     - 273.3 to 339.9 (66.6)
     - top c4 with lane c4
   * - ``clk``, all 51 SRAMs of the block
     - 389.2 to 504.4
     - 296.3 to 394.2
     - 244.5 to 331.8
     - top c4 with lane c4
   * - ``clk``, mean over the top's registers
     - 455.7
     - 350.0
     - 290.5
     - top c4 sign-off
   * - ``clk``, port skew of the top's 173 port registers (limit 50)
     - 29.2
     - 26.2
     - 24.5
     - top c4 sign-off
   * - ``ring_clk``, 234 flops
     - 206.3 to 231.8 (25.6)
     - 145.3 to 174.4 (29.1)
     - 111.9 to 142.9 (31.1)
     - top c4
   * - ``clk`` inside a lane, from its pin, 4,180 flops
     - 309.5 to 363.7 (54.2)
     - 223.5 to 276.7 (53.2)
     - 176.7 to 228.7 (52.0)
     - lane c4
   * - ``clk`` inside a lane, its 12 SRAMs
     - 241.0 to 259.7
     - 176.8 to 196.0
     - 141.8 to 161.3
     - lane c4

The port budgets below count from the mean clock arrival at the top's
registers, not from the ``clk`` pin. They assume that the chip's tree
brings ``clk`` to the filterbank's last register and the dedisperser's first
one with the same latency as that mean (455.7 ps at SS in top c4), and any
skew between those registers and this block comes out of the budgets. The
worst clock-pin slew is 27.1 ps at TT at the top (top c4) and 39.1 ps in a
lane (lane c4), against a limit of 60 ps.

Clock gating uses the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``.
There are 35 gates in each lane's refresh engine (lane c4) and 8 at the top:
six on the output path, one on the ring register file and one in the
spectrum buffer (top c4). The test enable of each gate is ``scan_en``, which
opens the gates while the chains shift, and each gate ORs its domain's
synchronized reset into its enable.

Resets
======

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the ring
(``ring_clk``). Both are active low and asynchronous to the clocks. Each
passes a ``reset_sync`` of two plain flops in its domain, which asserts and
releases it on a clock edge, so the chip needs no synchronizer for them. Each must be held low for its minimum length with
both clocks running, as :doc:`interface` gives it (Resets).

The two resets are independent. They can be released in either order or
together, and neither domain waits for the other. After ``rst_n`` is
released the core clears its histograms and state, and then waits for the
first ``s_axis_tlast`` after the edge that :doc:`interface` (Resets) gives. The filterbank can keep sending
throughout. After either release the configuration crosses to the core
again by itself, as :doc:`interface` describes. ``scan_mode`` must be low in
functional operation, since it bypasses both reset synchronizers.

The bench resets each domain alone and both together, in mid-traffic and
from each cycle of a configuration transfer, at the minimum lengths, and
each reset alone from each cycle of a status transfer. The
four-state reset simulation (``make check-reset``) runs the RTL and the final
netlists from power-up, once with both resets asserted as the clocks start
and once with the ring reset asserted later, so that both are released in
the same cycle, and finds no unknown control output in 4,000 core cycles (top t7
with lane t7). ``make check-reset`` also finds no flop with an asynchronous
clear in the RTL or the final netlists (``scripts/async_flop_check.py``).

Scan
====

The block is fully scanned, with 19 chains and one clock a chain. The flow
stitches the chains by place after global placement, and once the clock
tree is built it re-orders each chain by clock arrival, so that a flop's
capture clock seldom comes later than its launch clock and the scan inputs
need few hold cells (see :doc:`baseline`, Scan chains and hold). The first
and the last flop of every chain stay where they were, so the paths from
``scan_in`` and to ``scan_out`` do not change. Synchronizer flops and
reset-synchronizer flops are left out of the chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops
     - wire by place (um)
     - wire re-ordered (um)
     - run
   * - four in lane k (k = 0 to 3)
     - [4k+3:4k]
     - ``clk``
     - 1,045 each
     - 5,683, 2,071, 4,518 and 7,125
     - 4,279, 4,843, 4,572 and 3,511
     - lane t6
   * - top, core
     - 16 and 17
     - ``clk``
     - 780 and 779
     - 4,753 and 4,736
     - 7,635 and 7,488
     - top t6
   * - top, ring
     - 18
     - ``ring_clk``
     - 226
     - 889
     - 1,150
     - top t6
   * - all
     - [18:0]
     -
     - 18,505
     - 87,966
     - 85,093
     - top t6 with lane t6

The wire of a chain is summed from flop to flop, after global placement in
``scan_chains.rpt`` and after the re-order in ``scan_restitch.rpt``. A lane's
chains are listed from its lowest bit up.

Since the re-order follows clock arrival, the order of the flops in a chain
no longer follows their placement. The flow writes the full order into
``scan_order.txt`` beside those reports, in
``build/lane/main/reports/asap7/rfib_lane/base/`` and
``build/top/main/reports/asap7/rfib/base/``, one line a flop with its chain,
its position counted from ``scan_in`` and its name. A tester's patterns must
follow that order. The lane's file numbers its chains 0 to 3 after the
lane's own ``scan_in`` bits, which are bits 4k to 4k+3 of the block in lane
k, and it holds for all four lanes, because they are placed copies of one
layout. From release 1.3 the hand-off views carry it as
``rfib_lane_scan_order.txt`` and ``rfib_scan_order.txt``. The top's chains
16 and 17 are longer than by place, since release 1.3 takes the top's leaf
clusters in strict arrival order, which saves hold cells.

Both clocks shift at 100 MHz (``constraints/rfib_shift.sdc``), and one load
of the longest chain takes 1,045 cycles, 10.45 us. ``scan_mode`` is held
high for the whole test to bypass the reset synchronizers, and the tester
drives each reset straight into its domain and holds it through the shift.
``scan_en`` is high while shifting and also opens the clock gates. Scan
ports have 4.0 ns of input and output delay in shift mode. The scan shift
simulation (``make check-scan``) traces every chain of the final netlists
against ``scan_order.txt`` and shifted a pattern through all 19 chains with
no wrong bit (top t6 with lane t6).

Spare cells and ECOs
====================

Both levels carry spare cells in their base layers, in clusters of 13:
two each of ``INVx2``, ``NAND2x1``, ``NOR2x1`` and ``BUFx4f``, and one each
of ``AOI21x1``, ``OAI21x1``, ``DFFHQNx1``, ``TIEHIx1`` and ``TIELOx1``, all
of the LVT flavour. Every input of a cluster, the flop's clock included, is
held low by the cluster's ``TIELOx1`` on net ``spare_NN_low``, and every
output is open. The spares are fixed and marked don't-touch, and none sits
on a scan chain. Each lane holds 55 clusters (72.2 um2) over its logic
block and the strip under the banks, and the top 29 (38.1 um2) in the
channels, the south band and the gaps between the spectrum buffers.
``rfib_lane_spare_cells.txt`` and ``rfib_spare_cells.txt`` list them. In
the top's netlist the lanes' spares appear as ``u_laneK/spare_NN_KIND``.

A metal-only ECO is made on a routed level with ``scripts/eco.sh BASE_WORK
CHANGES ECO_WORK``, which ``make -C flow lane-eco`` runs for release 1.4
with ``eco/rfib_lane_1_4.eco``. The change file names the spares that it
uses, any new nets, the pins that it disconnects and connects, and nets to
be rerouted without a change of pins, one per line:

.. code-block:: text

    spare spare_09_oai
    net eco_blank_x
    disconnect spare_09_oai B
    connect spare_09_oai B eco_over_x_n
    connect spare_09_oai Y eco_blank_x
    disconnect load_slew4962 A
    connect load_slew4962 A eco_blank_x
    reroute u_normalizer_x/_0548_

The stage adds, moves, resizes and swaps no instance. It routes the touched
nets in a scratch copy of the block, in which every other net's wires near
them are fixed, copies the new wires back, and writes the ECO'd database,
DEF, netlist, SPEF and GDS through the flow's final steps. With
``ECO_KEEPOUT_LEF`` set, as for the lane, new metal must stay inside the
obstructions of the abstract that the top was built with. The router's DRC
over the window is compared with the base's after each round, and a new
violation is blocked at its place for the next round. Every net outside the
change, the port pins and the blockages must keep the base's wires.
Sign-off's ``frozen``, ``equiv`` and ``rtl`` checks then judge the base
layers and the function. A spare flop used as a register bit needs its
clock from a nearby leaf net of the tree and stays out of the scan chains,
so the bit's stuck-at faults are not tested. The trial on release 1.3's
lane is in ``runs/eco_trial.rst``, and release 1.4 in
``runs/release_1_4.rst``.

Port budgets and latency
========================

The budgets are those of the specification (Timing budgets), set in
``constraints/rfib_func.sdc`` for functional mode and
``constraints/rfib_shift.sdc`` for scan shift. For the chip, note that:

* Delays count from the mean clock arrival at the top's registers (see
  Clocks), and all minimum delays are 0.
* Inputs are timed as driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 10 fF,
  and ``m_axis_*`` 20 fF for the longer run to the dedisperser.
* ``scan_en`` and ``scan_mode`` are held at 0 by case analysis in functional
  mode. Each reset is bounded to one period of its clock with hold cut,
  since its release passes a synchronizer.
* The lane budgets (400 ps in, 500 ps out, and 4.5 ns on scan) are internal
  to the block.

.. list-table:: Worst slack at the sign-off corners (ps)
   :header-rows: 1

   * - check
     - setup at SS
     - hold at FF
     - run
   * - ``rfib`` sign-off, func and shift
     - +115.1, from ``u_stream_out/out_last`` to the ``SPECTRA`` counter
       (``u_core_status/spectra[9]``)
     - +11.8, a scan hop in ``u_stream_in`` (``scan_in[17]`` to the SI pin
       of ``lane_data[87]``)
     - top t7
   * - ``rfib`` sign-off, to output ports
     - +89.6, from ``u_lane0/scan_out[3]`` to the port ``scan_out[3]``
       against its 500 ps output budget
     -
     - top t7
   * - flat timing of the top with its four lanes, func and shift
     - +56.9
     - +11.9
     - top t7 with lane t7
   * - ``rfib_lane`` sign-off, func and shift
     - +28.5, from ``rst_n`` to a bank's reset flop against the lane's
       400 ps input budget
     - +12.9, on a scan hop
     - lane t7, as c6

A beat of ``s_axis`` leaves ``m_axis`` 274 cycles after it entered when its
spectrum is sent back to back (testbench, all runs, and the top t7 sign-off
figure ``bench_latency_cycles``). The dedisperser's time stamps assume at
most 280. Gaps inside a spectrum add their length, as :doc:`interface`
describes.

Estimates
=========

The kit's SRAM views (``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeram_256x64``) are typical only, with fixed powers. These figures rest
on them and are estimates:

* all timing paths into or out of an SRAM, which the constraints derate by
  10% in place of a slow or fast view, and the lane's Liberty views, which
  carry those paths to the top
* all SRAM power, taken as 2.5 mW for a histogram macro, 1.2 mW for a state
  macro and 2.0 mW for a buffer macro in addition to what the views state,
  and with it all power and IR-drop figures on this page
* the SRAM clock-pin insertion delays, since the views give one pin
  capacitance for all corners

Power also leaves out glitches, because the workload's activity comes from a
simulation without cell delays.
