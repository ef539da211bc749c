=============================
Quillwort-RFIB specification
=============================

Quillwort-RFIB removes impulsive interference from the filterbank output of
the pulsar-search chip and normalizes what is left. The band is 4 GHz wide,
dual polarization, in 1,024 channels. Every cycle of the 1.0 GHz core clock
the block takes four channels of X and Y power, so one spectrum arrives in
256 cycles. For every channel and polarization the block learns a median and
a MAD from a running 32-bin histogram, scales each sample by them, and clips
the samples that lie beyond a set multiple of the MAD, or zeroes both
polarizations of the channel when either lies beyond it. The top then
adds X and Y, removes each spectrum's mean over all channels (zero-DM), flags
broadband bursts and sends four 8-bit channels a cycle to the dedisperser.

The block is four identical lane partitions (``rfib_lane``, instances
``u_lane0`` to ``u_lane3``) and a top (``rfib``), in ASAP7. Lane k takes
channels 4m+k, where m is the beat index within the spectrum. This document
is the reference for the RTL, the Python model in ``model/`` and the
testbench. Where a figure is given here it is exact, and the model follows it
bit for bit.

Data flow
=========

.. code-block:: text

   s_axis (west) -> stream_in -> u_lane0..3 -> zero_dm -> spectrum_buffer
                                                 |              |
                                           burst_detect ---> stream_out -> m_axis (east)

   ring_in (north) -> ring_node -> config_sync -> core configuration
                          ^------- status_sync <- core status

Input stream
============

The input is a valid-only AXI4-Stream, with X and Y power of four channels a
beat (:doc:`interface` gives the ports and bit fields). There is no TREADY, so
the block must take a beat in every cycle in which ``s_axis_tvalid`` is high.

Beats of one spectrum are normally sent back to back. Gaps (cycles with
``s_axis_tvalid`` low) are allowed anywhere, inside or between spectra. A gap
inside a spectrum delays that spectrum's output by its length. A gap between
spectra costs nothing.

Beat alignment
--------------

``stream_in`` counts beats with an 8-bit counter m. A beat is consistent when
``s_axis_tlast`` is high exactly when m = 255. On an inconsistent beat:

1. the beat is discarded and the alignment error count (status register
   ``ALIGN_ERRORS``) is incremented,
2. the spectrum in progress is dropped: beats already taken still update the
   histograms and any refresh already started in it completes, but nothing of
   that spectrum reaches ``m_axis``,
3. the epoch spectrum counter s advances by one, as at the end of a spectrum,
4. every later beat is ignored up to and including the first beat with
   ``s_axis_tlast`` high that arrives at least 256 cycles after the beat that
   started the most recent refresh (beat j of a spectrum with s = j) and at
   least three cycles after the last accepted beat, and the beat after that
   is beat 0.

The 256-cycle rule keeps the refresh schedule safe. A refresh started at beat
j of the broken spectrum may run for 240 cycles, and beat j of the next
accepted spectrum must not reach its histogram before it ends. For example,
if beat 0 starts the refresh of channel 0, beat 1 carries an early tlast and
beat 2 carries another tlast, the tlast on beat 2 does not end the
resynchronization, and the block waits for a later one.

The three-cycle rule keeps the increments of one histogram bank four cycles
apart, because the last accepted beat k and the next beat 0 share a bank when
k mod 4 = 0. For example, in spectrum 300 of an epoch with spectra sent back
to back, with beat 4 accepted in cycle t, an early tlast in t+1 and tlasts in
t+2 and t+3, the tlast in t+2 is ignored, the one in t+3 ends the
resynchronization, and beat 0 can come in t+4.

Start-up
--------

After ``rst_n`` is released the core clears every histogram and state word in
an initialization sweep of 512 cycles. Input beats are ignored during the
sweep and up to and including the first beat with ``s_axis_tlast`` high after
it, and :doc:`interface` (Resets) gives the exact edge. The beat after that
is beat 0 of spectrum 0 of the first epoch. Status bit ``READY`` rises when
that tlast is taken.

Epochs and the refresh schedule
===============================

An epoch is E spectra, where E is the ``EPOCH_LENGTH`` register (reset 4,096,
at least 512). The core keeps the spectrum index s within the epoch. s is 0
in the first spectrum after start-up and advances at every spectrum end
(``s_axis_tlast``) and at every dropped spectrum. When s+1 would reach or
pass E, s returns to 0 instead. E is read at that moment, so a new epoch length takes
effect at the next spectrum end.

In spectrum s of an epoch, for s < 256, every lane refreshes its lane channel
j = s, both polarizations. The refresh starts after beat j has been binned,
counted and normalized with the old state, so beat j's sample is part of the
histogram that the refresh reads. The new state and histogram are in place
before beat j of the next spectrum, which uses them. Spectra 256 to E-1 of an
epoch refresh nothing. With E below 512, the refresh of channel 255 and that
of the next epoch's channel 0 would share one spectrum, hence the floor.

A refresh takes at most 240 cycles at any value of ``SEARCH_BINS``, counted
from the cycle that beat j is taken by the lane. The result does not depend
on ``SEARCH_BINS``, which sets only the cycles that the search takes.

Lane
====

Each lane sees one channel per beat. Lane channel j (0 to 255) is beat j of
the spectrum.

Histogram
---------

For every lane channel j and polarization p (0 for X, 1 for Y) the lane keeps
32 bins of unsigned 16-bit counts. Counts saturate at 65,535.

The window of a histogram is its origin O (16 bits) and width exponent w
(0 to 11), so bin b holds samples from O + b·2^w to O + (b+1)·2^w - 1. The
window always lies inside the 16-bit range: O + 32·2^w ≤ 65,536. A sample x
is counted in bin

.. code-block:: text

   b = clamp((x - O) >> w, 0, 31)

where x - O is signed. Samples below the window go to bin 0 and samples above
it to bin 31.

Histogram memory
^^^^^^^^^^^^^^^^

Each lane has eight ``fakeram_256x128`` macros. Bank number 4p + (j mod 4)
holds the histograms of polarization p for the channels with that j mod 4.
A histogram is four 128-bit words at address {j[7:2], b[4:3]}, and bin b is
in bits [16·b[2:0]+15 : 16·b[2:0]] of its word.

Every bank repeats a four-cycle frame without stopping:

.. list-table:: Bank frame
   :header-rows: 1

   * - phase
     - access
   * - 0
     - increment read
   * - 1
     - maintenance read (refresh, initialization)
   * - 2
     - increment write
   * - 3
     - maintenance write

A beat reaches its bank at any phase, so each bank holds the increment (word
address and one-hot bin select) in a holding register for 0 to 3 cycles until
phase 0. The bank has one holding register, so its increments must come at
least four cycles apart, which the beat order and the beat alignment rules
give. The modify step is one cycle: the read word is registered, the selected
16-bit field is incremented with saturation and merged into the word, and the
result is the write data in phase 2. An idle increment slot writes nothing.

Maintenance accesses go through the same read register, so the buses that the
refresh engine shares with all eight banks end at a register in each bank.

.. list-table:: Maintenance timing in a bank
   :header-rows: 1

   * - phase
     - maintenance read
     - maintenance write
   * - 1
     - the macro is read, and the bank notes that it was read
     - nothing
   * - 2
     - the read register takes the word at the end of the cycle
     - the read register takes the write data at the end of the cycle
   * - 3
     - the bank drives the word to the engine, and the other banks drive zero
     - the macro writes the read register unchanged, with no field selected

A bank loads the write data in every frame without a maintenance read of its
own, and only the write in phase 3 makes it count. Because a read keeps the
read register, the refresh must never read and write one bank in the same
frame. The refresh schedule gives this, and an assertion in ``hist_bank``
checks it. The initialization sweep loads zeros at the end of phases 1 and 2
and writes them in phases 2 and 3.

Refresh
-------

A refresh of one histogram, with old window (O, w) and counts c[0..31]:

1. N = sum of c[i]. If N = 0 the state and the histogram stay as they are.
2. The median bin mb is the smallest b with 2·(c[0] + ... + c[b]) ≥ N.
3. The distance d is the smallest d ≥ 0 with 2·(sum of c[i] for
   max(0, mb-d) ≤ i ≤ min(31, mb+d)) ≥ N. The MAD is (d + 1/2)·2^w, so it is
   never zero.
4. Lost window. If mb = 0 and O ≠ 0, or mb = 31 and O + 32·2^w ≠ 65,536, the
   level lies outside the window. The state word returns to its reset value
   and all 32 counts are cleared. Steps 5 to 7 are skipped.
5. Median value: med = O + mb·2^w + (2^w >> 1), the centre of the median bin.
6. New window. Let M2 = (2d+1)·2^w (twice the MAD) and L = floor(log2 M2).
   w' = clamp(L - 2, 0, 11), so a bin is between a quarter and half a MAD
   wide. O' = clamp(med - 16·2^w', 0, 65,536 - 32·2^w').
7. Scale. R = floor(32,768 / (2d+1)), and the MAD exponent is e = w. The
   reciprocal comes from a sequential divider in the refresh engine.
8. Rebinning. Each old count is halved (c[i] >> 1) and added, with saturation,
   to the new bin that holds the old bin's centre:

   .. code-block:: text

      t[i] = clamp((O + i·2^w + (2^w >> 1) - O') >> w', 0, 31)
      c'[k] = min(65535, sum of (c[i] >> 1) over all i with t[i] = k)

9. The state word {O', w', med, R, e} and the counts c' are written.

A channel with no lasting level change settles in a few epochs. For example,
with the reset window (O = 0, w = 11) and every sample near 1,000, the first
refresh finds mb = 0, which is not a lost window because O = 0, d = 0, so
w' = 9 and O' = 0. The next finds mb = 1 and narrows to w' = 7, and so on.
A lasting step outside the window is caught by step 4 at the next refresh, and
the refresh after that measures it with the full-range window.

State memory
------------

Each lane has four ``fakeregfile_128x64`` macros (one read port, one write
port). Macro (p, j[0]) holds the state of polarization p for the channels
with that parity, at address j[7:1], so each macro is read every other beat.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
     - reset
   * - [15:0]
     - O, window origin
     - 0
   * - [19:16]
     - w, width exponent (0 to 11)
     - 11
   * - [35:20]
     - med, median
     - 0
   * - [51:36]
     - R, reciprocal of the MAD
     - 32,768
   * - [55:52]
     - e, MAD exponent (0 to 11)
     - 5
   * - [63:56]
     - zero
     - 0

With the reset word (R = 32,768, e = 5) the normalizer gives z = x, as if the
MAD were 16, so a sample passes unscaled until its channel's first refresh. Every beat reads its channel's word, and a
refresh writes it. By the schedule a state read and the write of the same word
never fall in one cycle, and an increment and a refresh never touch one
histogram word in one frame. Assertions in ``hist_bank`` and ``state_store``
check both.

Normalizer
----------

For each sample x with state {med, R, e}:

.. code-block:: text

   diff = x - med                          17-bit signed
   prod = diff · R                         33-bit signed
   z    = (prod + 2^(9+e)) >>> (10 + e)    z in units of MAD/16

so z = 16·(x - med)/MAD, rounded half up. With the clip level K
(``CLIP_LEVEL``, units of MAD/16), the flag of a sample is high when
:math:`|z| > K` and low otherwise. Each flag marks its own sample only
(flag_x from z_x, flag_y from z_y).

In clip mode a flagged sample comes out as sign(z)·K and any other sample
as z. In zero mode (``CONTROL.ZERO_MODE``) the X and Y samples of a beat are
blanked together. When either flag is high both lane outputs of the beat are
0, and otherwise both are z. A sample within K can therefore come out as 0
with its flag low. For example, with K = 27:

.. list-table::
   :header-rows: 1

   * - z_x, z_y
     - flag_x, flag_y
     - clip mode outputs
     - zero mode outputs
   * - 5, -9
     - 0, 0
     - 5, -9
     - 5, -9
   * - 40, 5
     - 1, 0
     - 27, 5
     - 0, 0
   * - 5, -31
     - 0, 1
     - 5, -27
     - 0, 0
   * - -40, 31
     - 1, 1
     - -27, 27
     - 0, 0

The lane output is 12-bit two's complement. Since :math:`|\text{output}| \le K \le 2047` it
never overflows.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized by the top, active low
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_beat``
     - in
     - 8
     - lane channel j
   * - ``in_x``, ``in_y``
     - in
     - 16 each
     - X and Y power
   * - ``in_refresh``
     - in
     - 1
     - refresh channel j after this beat
   * - ``cfg_clip_level``
     - in
     - 11
     - K, for the beat presented with it
   * - ``cfg_zero_mode``
     - in
     - 1
     - zero both samples of a beat when either lies beyond K, instead of
       clipping, for the beat presented with it
   * - ``out_valid``
     - out
     - 1
     - result valid
   * - ``out_x``, ``out_y``
     - out
     - 12 each
     - normalized X and Y
   * - ``out_x_flag``, ``out_y_flag``
     - out
     - 1 each
     - own sample beyond K
   * - ``out_ready``
     - out
     - 1
     - initialization sweep done
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift enable and test mode, not registered in the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains

The result of the beat presented at ``in_*`` in cycle t is at ``out_*`` in
cycle t+7 (parameter ``LATENCY``). ``in_valid`` is low and ``in_refresh`` is
ignored until ``out_ready`` is high. Beats of one bank (``in_beat`` mod 4)
come at least four cycles apart, ``in_refresh`` comes at least 241 cycles
apart, and no beat of a refreshed channel comes within 240 cycles of its
``in_refresh``. Every data port is registered inside the lane. ``out_valid``
and ``out_ready`` are low from the first ``clk`` edge that samples ``rst_n``
low.

While ``out_valid`` is low, ``out_x``, ``out_y``, ``out_x_flag`` and
``out_y_flag`` are not defined and must be ignored. The normalizers run in
every cycle on whatever ``in_x`` and ``in_y`` carried seven cycles earlier,
but the state macros are read only for a valid beat, so in other cycles the
state word is not defined (the macro model returns an unknown word).

Top
===

Zero-DM and output
------------------

The top adds the two lane outputs of each channel, v = zx + zy (13-bit
signed), and the clip flag of the channel, f = flag_x | flag_y. In zero mode
every channel with f = 1 therefore has v = 0. For each spectrum:

.. code-block:: text

   total = sum of v over the 1,024 channels      23-bit signed
   mean  = (total + 512) >>> 10                  14-bit signed
   y     = v - mean
   out   = sat8((y · G + 16) >>> 5)              G = OUTPUT_GAIN, units of 1/32

sat8 limits to -128..127. The burst flag of the spectrum is

.. code-block:: text

   burst = (|mean| > BURST_MEAN) or (number of channels with f = 1 > BURST_COUNT)

and every output beat of that spectrum carries it.

The output beat carries four such values and flags, as :doc:`interface` lists.

Spectrum buffer
---------------

The mean is known only after the last beat, so each spectrum waits in one of
three ``fakeram_256x64`` macros. Word m holds four 16-bit fields, one a slot,
of v in bits [14:0] and f in bit 15. Spectrum n is written while n-1 is read
out, and spectrum n+1 goes to the third buffer. With spectra back to back the
readout of n-1 ends one cycle before n+1 writes its first word, so two
buffers would just do, with no margin. The third gives the readout a whole
spectrum of slack, and a later stage added for timing costs nothing. A
dropped spectrum's buffer is reused by the next spectrum.
Output order is input order.

Latency
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - west register, crossing register
     - 2
   * - lane, input to output
     - 7
   * - crossing register with X+Y
     - 1
   * - rest of the spectrum after beat 0
     - 255
   * - adder tree and accumulator to the mean
     - 3
   * - buffer read, subtract, gain, saturate, output register
     - 6
   * - total for every beat, with no gap inside the spectrum
     - 274

The limit is 280 cycles, which the dedisperser's time stamps assume. A beat
cannot leave before the mean of its spectrum is known, so an idle cycle
inside the spectrum after a beat delays that beat's output by one cycle. The
latency of a beat is therefore counted as the cycles from its input to its
output less the idle cycles inside its spectrum after it, which is 274 for
every beat. The testbench measures the worst beat of every run this way.

Ring and registers
==================

The register ring runs on ``ring_clk`` (100 MHz), asynchronous to ``clk``.
``ring_node`` passes every frame on after four ``ring_clk`` cycles and
executes the frames addressed to it (parameter ``NODE_ID``, 1). The frame
format, the register map and the behaviour at reset are in
:doc:`interface`.

Clock-domain crossings
======================

The ``clk`` and ``ring_clk`` domains meet only in ``config_sync`` and
``status_sync``, each a four-phase handshake whose request and acknowledge
pass through two-flop synchronizers (``bit_sync``).

Configuration. The ring domain keeps the registers and a transfer bank. When
a register has been written, or the core's synchronized ``CONFIG_VALID`` is
low, and no transfer is in progress, the ring loads the bank and raises the
request. The core captures the whole bank when the synchronized request is
high and its acknowledge is low, raises the acknowledge and sets
``CONFIG_VALID``. The ring lowers the request on the synchronized acknowledge,
and the core lowers the acknowledge on the synchronized request's fall. The
bank stays unchanged while the request is high.

A captured configuration takes effect in the core at the next beat 0. A
register write therefore reaches the output stream from the first spectrum
that starts at least 100 ns after the frame's last byte enters ``ring_in``.
``EPOCH_LENGTH`` is read at spectrum ends as above.

Status. The core keeps a status bank with no reset. When no status transfer is
in progress (request low and synchronized acknowledge low) it loads the bank
from its counters and raises the request, and the ring captures the bank
into its read-only registers in the same four-phase way. The lag of the
status registers behind the core, and after a ring reset, is given once in
:doc:`interface` (Registers).

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to the clocks.
Each passes through a ``reset_sync`` of two plain flops in its own domain,
and every flop of the domain takes the synchronized reset at its D input, so
that all of them enter and leave reset on the same edge: the third edge of
the domain's clock after the port falls or rises, or the fourth when the
first synchronizer flop resolves late. Each ``clock_gate`` ORs its domain's
synchronized reset into its enable, so that flops behind a closed gate see
it on that edge too.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - effect in its own domain
     - seen by the other domain
   * - ``rst_n``
     - pipelines and counters cleared, configuration copy set to the
       registers' reset values, ``m_axis_tvalid``
       low, input ignored until the sweep is over and a ``s_axis_tlast`` has
       passed, histograms and state cleared by the sweep
     - ``CONFIG_VALID`` falls, so the ring sends the whole configuration
       again. The status registers behave as :doc:`interface` (Registers)
       gives.
   * - ``ring_rst_n``
     - registers return to their reset values, ``ring_out_valid`` low, the
       ring input is ignored
     - the core keeps running on its configuration until the ring sends the
       reset values, within 100 ns after the release

The minimum low times are in :doc:`interface`. A domain stays in reset for
as many edges as its synchronizer samples the port low, so for at least the
low time less one cycle of its clock. The 100 ns of ``rst_n`` cover the
status handshake: a ring capture of the status bank in flight must end, and
the ring's acknowledge must fall, before the core may load the bank again.
That takes at most five ``ring_clk`` cycles after the core's request falls.
The 60 ns of ``ring_rst_n`` hold the ring domain for five ``ring_clk``
cycles, which covers the core's side of both handshakes (four ``clk``
cycles). No port accepts a
transfer while the logic behind it is in reset.

Clocks, scan and gating
=======================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.0 GHz, the 8.0 GS/s ADC clock divided by eight outside the block
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

``scan_mode`` bypasses the reset synchronizers. The test enable of every clock
gate is ``scan_en``, so the gates are open while the chains shift. Chains are stitched by
location after placement, one clock a chain: four in each lane, two core
chains and one ring chain at the top (``scan_in[18:0]``, ``scan_out[18:0]``,
lane k on bits [4k+3:4k], the top's core chains on 16 and 17, the ring chain
on 18). Synchronizer flops stay out of the chains. ``scan_en`` and
``scan_mode`` are plain nets at the lane boundary, timed in ``shift`` and held
by case analysis in ``func``.

Clock gates (``clock_gate``, an ``ICGx1_ASAP7_75t_R`` wrapper) are used on the
refresh engine, the ring register file and the output path.

Timing budgets
==============

Sign-off is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
5% derates early and late on cells and nets and 10% on the SRAM macros, whose
views are typical only. Figures that rest on the macro views are therefore
estimates. Clock uncertainty is 30 ps for setup and 10 ps for hold on
``clk``, and 300 ps for setup on ``ring_clk``.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - level
     - input delay
     - output delay
   * - ``s_axis_*``
     - top
     - 350 ps
     - 
   * - ``m_axis_*`` (20 fF)
     - top
     - 
     - 500 ps
   * - ``ring_*``
     - top
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``, shift only
     - top
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``, shift only
     - lane
     - 4.5 ns
     - 4.5 ns
   * - every other lane port
     - lane
     - 400 ps
     - 500 ps

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF unless listed. The lane's budgets give the top 400 ps from its
distribution register to a lane input pin, and 500 ps from a lane output pin
through the X+Y adder into its own crossing register. The extra
0.5 ns on the lane's scan ports is the run down the vertical channel.

Placement, clock tree and global route each carry their own setup and hold
margin, set from the slack that each stage lost to sign-off on the worst 500
endpoints of its level, and at most 80 ps (8% of the period).

Floorplan
=========

Utilization is instance area (cells, taps and macros) over core area, as the
flow and sign-off count it. A lane holds 12,360 um2 of macros (eight
16.72 x 84 um histogram macros and four 8.36 x 33.6 um state macros) and its
cells, so at 52% its area is A = (12,360 + cells) / 0.52.

The top is the four lanes, 12 um channels between them both ways, and a
46 um band along the south edge that holds the keep-out, the three
16.72 x 42 um buffer macros and the output path. For a lane of Wl x Hl the
die is W = 2·Wl + 12 by H = 2·Hl + 58, and 4:3 needs 3·W = 4·H, so

.. code-block:: text

   Wl = (8·Hl + 196) / 6      and      Wl · Hl = A

With the plan's 2,900 um2 of cells this gives a lane of about 215 x 137 um
and a die of about 442 x 332 um. The flow derives the lane outline from the
cell area of the synthesized netlist in the same way, so the die stays 4:3
as the cell count moves.

.. list-table:: Top floorplan (die origin at the south-west corner)
   :header-rows: 1

   * - item
     - place
   * - south band
     - full width, y 0 to 46 um
   * - keep-out
     - 40 um square centred on the south edge, no cells, macros or signal
       routing
   * - ``u_lane1``
     - R180, south-west
   * - ``u_lane3``
     - MX, south-east
   * - ``u_lane0``
     - MY, north-west
   * - ``u_lane2``
     - R0, north-east
   * - channels
     - 12 um, between the lanes both ways, holding the lane ports, X+Y and
       the adder tree near their crossing
   * - pins
     - input at the west mouth of the horizontal channel, output at the east
       end of the band, clocks, resets, ring and scan at the north mouth of
       the vertical channel

In a lane (R0 view) the eight histogram macros stand in one row along the
outer (north) edge as four facing pairs, pins facing across an 8 um bank
channel. The macros are placed R180 and MX, so that their clock, enable and
address pins, which sit at one end of the pin edge, face the logic band.
Each pair has its own clock buffer beside those pins, fed from the level of
the tree that arrives about 100 ps ahead of the registers, because the
macros need 50 ps of hold on every input and have setup to spare. The shared logic and the four state macros fill the band along the
inner (south) edge, with the state macros and normalizers at the pin end.
Every lane port is on the west edge, near the south-west corner, so that in
every orientation it faces the vertical channel next to the crossing. No
macro is turned by 90 degrees, because their pins are on M4 on one edge.
Lanes route signals on M1 to M6, so the top can cross a lane only on M7,
which runs vertically.

Power
=====

Lanes have M1 and M2 rails, M5 straps every 5.4 um and M6 straps every
2.7 um per rail, and bring their supplies out as M7 straps, also every
2.7 um per rail. Each
state macro has its own M5 straps every 1.08 um per rail on its M4 supply
pins, because a state macro is only 8.4 um wide, and the histogram macros
take the lane's M5 straps on their M4 pins. Outside the lanes the top has M1
and M2 rails, M5 and M6 straps every 5.4 um and M7 straps every 10.8 um per
rail, and the spectrum buffers take its M5 straps. The top adds an M8 and M9
mesh over the whole die, with M8 straps every 10 um per rail, which land on
the lanes' M7, and M9 straps every 10 um per rail. The M8 straps are placed so that all four lanes, two
of them mirrored in y, see the same landing points. The static IR-drop limit
of 3% is shared out as 1% in a lane and 2% at the top. The lane's check is
fed only where the top's M8 straps cross its M7 straps, so the M7 run
between landings counts in the lane's 1%. The top
is fed at bump sites, one per rail every 40 um on M9, and its check takes
each lane's power from the lane's own run. In the lane sign-off of the main
run, the twelve macros drew 71.7 mW of the lane's 82.6 mW at SS.

Change record
=============

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.5
     - After an alignment error, a tlast that comes less than three cycles
       after the last accepted beat no longer ends the resynchronization.
       Each reset takes effect at the third edge of its clock after the port
       falls (up to 1.4, ``m_axis_tvalid`` and ``ring_out_valid`` fell at the
       first edge), and every output of the domain clears on that edge.
   * - 1.4
     - In zero mode a lane sets both of its outputs for a channel (X and
       Y) to zero when the X or the Y sample of that channel lies beyond K,
       and each flag still marks its own sample. The other channels of the
       same input beat are not affected. Up to
       1.3 a lane zeroed only the flagged sample. Because the top flags the
       whole channel (f = flag_x | flag_y), a flagged channel still carried
       the other polarization's sample into X+Y, the spectrum mean and the
       output. From 1.4 a flagged channel is blank in zero mode. Clip mode
       is unchanged.
