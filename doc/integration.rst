=================
Integration notes
=================

The chip sees Quillwort-RFIB as one hard block, ``rfib``, of 459.270 x
344.790 um in ASAP7. Inside it are four placed copies of the hardened lane
``rfib_lane``, the three spectrum-buffer SRAMs, and the top's logic in the
12 um channels between the lanes and in a 46 um band along the south edge.
The filterbank feeds it from the west, the dedisperser takes its output on
the east, and the register ring, the clocks, the resets and scan enter from
the north. What the ports carry is in :doc:`interface`, and the function
behind them in :doc:`specification`.

The figures here come from the final layouts of this pass, lane r6 and top
r7 (see the run table in ``runs/index.rst``), and each table names its run.
Top r7 was built with lane views from several lane runs. A clean
``make signoff`` gives the top the final lane's views from the start, and
the tables will be brought up to that run.

Views
=====

``make views`` writes the views for the chip into ``build/handoff/rfib/``,
and those of the lane into ``build/handoff/rfib_lane/``: GDS, abstract LEF,
Liberty at SS, TT and FF (one corner a session, from an SDC without driving
cells), the final netlist, SPEF for each corner and the SDC of each mode. A
manifest beside them names each file's generator, run and commit. None of
these files is kept in the repository. The figures on this page were read
from the layouts and sign-off runs of lane r6 and top r7, not from views
written this way.

Outline and pins
================

Coordinates are in um from the south-west corner of the die.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - figure
     - run
   * - die
     - 459.270 x 344.790, 158,352 um2 (4:3 within 0.1%)
     - top r7
   * - core
     - 0 to 459.216 by 0.540 to 344.520
     - top r7
   * - lanes (223.614 x 143.370 each)
     - ``u_lane1`` R180 at (0, 46.000), ``u_lane3`` MX at (235.614, 46.000),
       ``u_lane0`` MY at (0, 201.370), ``u_lane2`` R0 at (235.614, 201.370)
     - top r7, lane r6
   * - channels
     - x 223.614 to 235.614 and y 189.370 to 201.370, 12.000 wide
     - top r7
   * - spectrum buffers (16.72 x 42 each)
     - at x 259.635, 286.355 and 313.075, y 0.576
     - top r7
   * - keep-out
     - x 209.635 to 249.635, y 0 to 40
     - top r7

The keep-out is the 40 um square for the chip's process monitor, centred on
the south edge. It holds no cell, macro or signal wire, and the database
keeps it as a placement blockage and as routing obstructions on M1 to M7.
The top's M8 and M9 supply straps pass over it, so a monitor that needs
those layers free must say so before the next layout.

The signal pins are on three edges, near the ends of the channels. The lane
pins are on M4 along the lane edge that faces the vertical channel, between
2.0 and 19.8 um from the lane's corner at the crossing (lane r6), and are
reached only from the top.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place
     - run
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (130 pins)
     - M4 (45 pins) and M6 (85)
     - y 189.6 to 201.2, the mouth of the horizontal channel
     - top r7
   * - east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast`` (39 pins)
     - M4
     - y 42.3 to 46.0, the east end of the south band
     - top r7
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*`` (18),
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (62 pins)
     - M5, and 16 of the scan pins on M7
     - x 223.8 to 235.4, the mouth of the vertical channel
     - top r7
   * - south
     - none
     -
     -
     -

The west pins on M6 met the horizontal channel's M6 supply straps in top r7
(five router markers and one short, listed in ``signoff/pending``). The flow
now puts horizontal pins on M4 only, and the next top run places all 130
input pins on M4, one on each track of the channel mouth.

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

.. list-table:: Power and IR drop at SS
   :header-rows: 1

   * - level
     - power (mW)
     - IR share
     - drop VDD
     - drop VSS
     - run
   * - ``rfib_lane``, each of four
     - 83.0, of which 71.8 in the twelve macros
     - 1.0%
     - 0.383%
     - 0.358%
     - lane r6
   * - ``rfib``, top cells and buffers
     - 18.9, of which 14.5 in the three buffers
     - 2.0%
     - 1.354%
     - 1.996%
     - top r7
   * - whole block
     - about 351 (the sum of the two rows above)
     - 3%
     - not measured
     - not measured
     -

The top's power and IR checks of top r7 gave each lane instance no power at
all (``u_lane0`` to ``u_lane3`` at 0 W in the sign-off command's instance
table and IR script), and the top's drop covers only its 18.9 mW. The drop
of the M8 and M9 mesh under the lanes' 332 mW has not been measured, and the
worst case of the block against its 3% is therefore open. The worst points
of the top are at the spectrum buffers (VSS at x 294.7, y 21.4), and those
of the lane at the clock buffers beside the histogram macros.

Clocks
======

``clk`` is the 1.0 GHz core clock, the 8.0 GS/s ADC clock divided by eight
outside the block. It enters on M5 at x 233.8 on the north edge. The top's
tree starts at the north mouth of the vertical channel and feeds the four
lane clock pins near the crossing, the top's registers in the channels and
in the south band, and the spectrum buffers. ``ring_clk`` is the 100 MHz
register-ring clock, asynchronous to ``clk``, and enters on M5 at x 230.7.
Its separate tree feeds the ring node and the ring side of the two
synchronizers. The two clocks meet only in ``config_sync`` and
``status_sync``.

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
     - 699.5 to 903.0 (203.5)
     - 546.8 to 693.7 (146.9)
     - 445.2 to 589.7 (144.5)
     - top r7 with lane r6
   * - ``clk``, all 51 SRAMs of the block
     - 629.0 to 918.5
     - 497.6 to 701.3
     - 421.1 to 576.9
     - top r7 with lane r6
   * - ``clk``, mean over the top's registers
     - 745.5
     - 561.5
     - 456.1
     - top r7 sign-off
   * - ``clk``, port skew of the top's port registers (limit 50)
     - 93.0
     - 98.0
     - 99.5
     - top r7 sign-off
   * - ``ring_clk``, 234 flops
     - 207.4 to 237.3 (29.8)
     - 152.6 to 181.2 (28.6)
     - 122.6 to 151.2 (28.5)
     - top r7
   * - ``clk`` inside a lane, from its pin, 4,180 flops
     - 307.0 to 365.6 (58.6)
     - 221.9 to 277.9 (56.0)
     - 175.8 to 229.5 (53.8)
     - lane r6
   * - ``clk`` inside a lane, its 12 SRAMs
     - 238.4 to 260.7
     - 174.8 to 197.7
     - 140.2 to 163.4
     - lane r6

The port budgets below count from the mean clock arrival at the top's
registers, not from the ``clk`` pin. They assume that the chip's tree
brings ``clk`` to the filterbank's last register and the dedisperser's first
one with the same latency as that mean (745.5 ps at SS in top r7), and any
skew between those registers and this block comes out of the budgets. The
top's tree of r7 misses the port-skew limit, because ``stream_out``'s output
registers sit on late gated branches (``signoff/pending``), and its clock
slew reaches 104 ps at TT against 60 ps on the ring configuration bank.

Clock gating uses the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``.
There are 35 gates in each lane's refresh engine (lane r6) and 8 at the top:
six on the output path, one on the ring register file and one in the
spectrum buffer (top r7). The test enable of each gate is ``scan_en``, which
opens the gates while the chains shift, and each gate ORs its domain's
synchronized reset into its enable.

Resets
======

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the ring
(``ring_clk``). Both are active low, asserted asynchronously and released
through a two-flop ``reset_sync`` in their domain. The chip needs no
synchronizer for them. Each must be held low for its minimum length with
both clocks running, as :doc:`interface` gives it (Resets).

The two resets are independent. They can be released in either order or
together, and neither domain waits for the other. After ``rst_n`` is
released the core spends 512 cycles clearing its histograms and state, and
then waits for the first ``s_axis_tlast``. The filterbank can keep sending
throughout. After either release the configuration crosses to the core
again by itself, as :doc:`interface` describes. ``scan_mode`` must be low in
functional operation, since it bypasses both reset synchronizers.

The bench resets each domain alone and both together, in mid-traffic and
from each cycle of a configuration transfer, at the minimum lengths. The
four-state reset simulation (``make check-reset``) runs the final netlists
from power-up with both resets asserted, once released as the clocks start
and once released in the same cycle with the clocks already running, and
finds no unknown control output in 4,000 core cycles (top r7 with lane r6).

Scan
====

The block is fully scanned, with 19 chains stitched by location after
placement, one clock a chain. Synchronizer flops and reset-synchronizer
flops are left out of the chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops
     - run
   * - four in lane k (k = 0 to 3)
     - [4k+3:4k]
     - ``clk``
     - 1,045 each
     - lane r6
   * - top, core
     - 16 and 17
     - ``clk``
     - 780 and 779
     - top r7
   * - top, ring
     - 18
     - ``ring_clk``
     - 226
     - top r7
   * - all
     - [18:0]
     -
     - 18,505
     - top r7 with lane r6

Both clocks shift at 100 MHz (``constraints/rfib_shift.sdc``), and one load
of the longest chain takes 1,045 cycles, 10.45 us. ``scan_mode`` is held
high for the whole test to bypass the reset synchronizers, and the tester
drives each reset straight into its domain and holds it through the shift.
``scan_en`` is high while shifting and also opens the clock gates. Scan
ports have 4.0 ns of input and output delay in shift mode. The scan shift
simulation (``make check-scan``) shifted a pattern through all 19 chains of
the final netlists with no wrong bit (top r7 with lane r6).

In top r7 one hold path misses at FF by 1.9 ps, from ``scan_in[17]`` into
the first flop of chain 17 (``signoff/pending``).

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
  to the block. Flat timing of the top with its four lanes passes
  (setup +19.2 ps, hold +2.9 ps, func and shift, SS and FF, top r7 with
  lane r6).

A beat of ``s_axis`` leaves ``m_axis`` 274 cycles after it entered when its
spectrum is sent back to back (testbench, all runs, and the top r7 sign-off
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
