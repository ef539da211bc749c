=================
Interface of rfib
=================

This is what the dedisperser, the filterbank and the register ring see of
the block: its ports, the streams on them, the ring frames and registers, the
resets, and the outcome wherever two requests can meet on one address or
resource. The arithmetic behind the output values is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - 
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - input beat valid, no TREADY
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - ``clk``
     - slot k in [32k+31:32k], X power of channel 4m+k in the low half, Y in
       the high half, unsigned
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - ``clk``
     - last beat of a spectrum (m = 255)
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - output beat valid
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - ``clk``
     - channel 4m+k in [8k+7:8k], two's complement
   * - ``m_axis_tuser``
     - out
     - 5
     - east
     - ``clk``
     - [k] clip flag of channel 4m+k, [4] burst flag of the spectrum
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - ``clk``
     - last beat of a spectrum
   * - ``ring_clk``
     - in
     - 1
     - north
     - 
     - ring clock, 100 MHz, asynchronous to ``clk``. The 100 ns bounds of
       the configuration and status transfers hold from 90 MHz up to the
       100 MHz at which the ring is timed.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north
     - ``ring_clk``
     - bytes from the previous ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north
     - ``ring_clk``
     - bytes to the next ring node
   * - ``scan_en``
     - in
     - 1
     - north
     - 
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     - north
     - 
     - test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - north
     - 
     - scan chains: lane k on [4k+3:4k], top core chains on 16 and 17, ring
       chain on 18

Input and output streams
========================

Both streams are AXI4-Stream without TREADY. The block takes a beat in every
cycle in which ``s_axis_tvalid`` is high, and the dedisperser must take a
beat in every cycle in which ``m_axis_tvalid`` is high. The other output
fields must be qualified by ``m_axis_tvalid``, and what they carry between
beats is given in `Outputs while valid is low`_.

A spectrum is 256 beats, with ``s_axis_tlast`` on beat 255. Gaps are allowed
anywhere. Output beats come in input order, and the 256 output beats of a
spectrum leave back to back once the spectrum has ended. With a spectrum sent
back to back, every beat leaves 274 cycles after it entered. An idle cycle
inside a spectrum delays the outputs of the beats before it by one cycle.

Beat alignment, the start-up wait and the dropping of broken spectra are
given in the specification (Beat alignment, Start-up). Nothing of a dropped
spectrum appears at ``m_axis``, and ``ALIGN_ERRORS`` counts the events.

Register ring
=============

The ring runs on ``ring_clk``. A frame is four bytes in consecutive cycles
with ``ring_in_valid`` high, and the byte count restarts whenever
``ring_in_valid`` is low, so frames must be separated by at least one idle
cycle.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - content
   * - 0
     - [7] write, [6] acknowledge, [5:4] reserved, [3:0] node number
   * - 1
     - register address
   * - 2
     - data [15:8]
   * - 3
     - data [7:0]

Every frame leaves at ``ring_out`` four ``ring_clk`` cycles after it came in,
byte for byte. A frame is executed when its node number is 1, its acknowledge
bit is low and its address is in the map. A write then updates the register
(writes to read-only registers are ignored) and a read replaces bytes 2 and 3
with the register's value. In both cases the acknowledge bit is set in the
frame that leaves. Any other frame, and any frame shorter than four bytes,
leaves unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5246
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ZERO_MODE``, instead of clipping, zero both polarizations of a
       channel sample when either lies beyond K
   * - 0x02
     - ``CLIP_LEVEL``
     - RW
     - 96
     - [10:0] K, in units of MAD/16
   * - 0x03
     - ``EPOCH_LENGTH``
     - RW
     - 4,096
     - [15:0] spectra per epoch, a write below 512 stores 512
   * - 0x04
     - ``OUTPUT_GAIN``
     - RW
     - 8
     - [7:0] G, in units of 1/32
   * - 0x05
     - ``BURST_MEAN``
     - RW
     - 48
     - [12:0] threshold on the magnitude of the spectrum mean
   * - 0x06
     - ``BURST_COUNT``
     - RW
     - 256
     - [10:0] threshold on the number of clipped channels
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [0] ``READY``, [1] ``CONFIG_VALID``, high once the core holds a
       configuration from the ring, cleared only by ``rst_n``
   * - 0x11
     - ``SPECTRA``
     - RO
     - 0
     - spectra sent, modulo 65,536, counted as the spectrum's last beat
       leaves
   * - 0x12
     - ``BURSTS``
     - RO
     - 0
     - spectra sent with the burst flag, modulo 65,536, counted as the
       spectrum's last beat leaves
   * - 0x13
     - ``ALIGN_ERRORS``
     - RO
     - 0
     - alignment errors, saturating at 65,535
   * - 0x14
     - ``EPOCHS``
     - RO
     - 0
     - epochs started, modulo 65,536, counted at the start-up tlast and at
       each spectrum end where s returns to 0

Unused bits read as 0. A write reaches the core within 100 ns of the frame's
last byte entering ``ring_in`` and takes effect at the next beat 0, so the
first spectrum that starts 100 ns or more after the write uses it.
``EPOCH_LENGTH`` is read when a spectrum ends. The status registers follow
the core with a lag of at most 100 ns. While ``rst_n`` is low they keep their
last values until the core sends new ones; if ``rst_n`` is low at the
``ring_clk`` edge that takes the first byte after a release of ``ring_rst_n``,
they can read zero until then. A read whose byte 3 is taken within 150 ns of
the release of ``ring_rst_n`` may show the values of up to 100 ns before
``ring_rst_n`` fell.

A core counter moves at the second ``clk`` edge after the edge that samples
the beat that moves it: the inconsistent beat for ``ALIGN_ERRORS``, and the
tlast that ends a spectrum with s returning to 0 for ``EPOCHS``. ``SPECTRA``
and ``BURSTS`` move at the ``clk`` edge that follows the one that puts the
spectrum's last beat on ``m_axis``. A read frame samples its register at the
``ring_clk`` edge that takes byte 3 from ``ring_in_data``.

Outputs while valid is low
==========================

Every valid-qualified output carries a defined value while its valid is low,
and the testbench checks it in every cycle.

.. list-table::
   :header-rows: 1

   * - outputs
     - valid
     - while the valid is low
     - in and after a reset
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - ``m_axis_tvalid``
     - the values of the last beat sent, held
     - zero from the third ``clk`` edge after ``rst_n`` falls (the fourth
       when ``reset_sync`` resolves late) until the first beat after the
       release
   * - ``ring_out_data``
     - ``ring_out_valid``
     - ``ring_in_data`` of four ``ring_clk`` cycles earlier, unchanged
     - zero from the third ``ring_clk`` edge after ``ring_rst_n`` falls (the
       fourth when ``reset_sync`` resolves late) up to and including the
       fifth edge after the release (the sixth when late)

The output register of ``m_axis`` is loaded only for a beat. A spectrum
leaves in 256 consecutive beats, so between spectra the port holds beat 255
of the last one, with ``m_axis_tlast`` high and the clip and burst flags as
they were sent. For example, after a spectrum with the burst flag the
dedisperser sees ``m_axis_tuser[4]`` high until the next spectrum starts.

The ring node shifts every byte through its four stages whatever
``ring_in_valid`` is, and it replaces bytes only inside a frame that it
executes. So an idle byte from the previous node leaves unchanged, and the
next node must ignore ``ring_out_data`` while ``ring_out_valid`` is low.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - seen at the ports
   * - ``rst_n``
     - 100 ns, both clocks running
     - ``m_axis_tvalid`` falls at the third ``clk`` edge after ``rst_n``
       falls (the fourth when ``reset_sync`` resolves late), and stays low
       until the first output of the new run. Counting the first ``clk``
       edge after ``rst_n`` rises as edge 0, input beats sampled up to edge
       513 are ignored, and so are the later ones up to and including the
       first with ``s_axis_tlast`` high. Every edge number is one higher when
       ``reset_sync`` resolves late. The ring keeps working, and the core
       receives the programmed configuration again before the sweep ends.
   * - ``ring_rst_n``
     - 60 ns, both clocks running
     - ``ring_out_valid`` falls at the third ``ring_clk`` edge after
       ``ring_rst_n`` falls (the fourth when ``reset_sync`` resolves late).
       A frame whose byte 3 is taken before that edge is executed, and it
       leaves cut short. Frames cut by the reset are not executed. The
       first byte taken after the release is the one sampled at the third
       ``ring_clk`` edge after ``ring_rst_n`` rises (the fourth when late).
       The read-write registers read back their reset values, and the core
       runs on those from the next beat 0 after they arrive, within 100 ns of
       the release. Unless ``rst_n`` is low when the first byte after the
       release is taken, the read-only registers never read the zeros of
       their reset: the ring captures the core's values before any frame can
       read them, with the lag that Registers gives. The output stream
       continues without a gap.

Both resets may be asserted together, in any order, and at any point of a
transfer between the clocks.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - a histogram word
     - the increment of a beat and the refresh of its channel
     - cannot meet. The refresh of channel j starts after beat j's increment
       and ends before beat j of the next accepted spectrum. Beat j's sample
       is in the histogram that the refresh reads.
   * - a histogram bank
     - an increment and a maintenance access in one cycle
     - cannot meet. Increments use phases 0 and 2 of the bank frame, and the
       refresh uses phases 1 and 3. The sweep, which has no increments to
       serve, clears a word in phase 2 as well as in phase 3.
   * - a histogram bank
     - the increments of two beats in one frame
     - cannot meet. Beats of one bank are four beats apart within a spectrum,
       and beat 0 after a resynchronization comes at least four cycles after
       the last accepted beat (:doc:`specification`, Beat alignment).
   * - a histogram bank
     - a maintenance read and a maintenance write in one frame
     - cannot meet. The refresh writes a polarization's banks only after its
       reads of them have drained, and issues no read while it writes
       (``maint_read_write_apart`` in ``hist_bank`` checks it).
   * - a state word
     - the read for beat j and the refresh write of channel j
     - cannot meet. The new state is written before beat j of the next
       spectrum, which uses it.
   * - a spectrum buffer
     - the write of spectrum n and the readout of spectrum n-1
     - cannot meet. They use different buffers, and a dropped spectrum's
       buffer is reused by the next spectrum.
   * - the core's configuration
     - a ring write while a transfer is in flight
     - the transfer in flight completes with the bank as it was loaded, and
       a second transfer carries the new value. The core ends with the last
       value written.
   * - the core's configuration
     - a ring write and ``ring_rst_n``
     - a write whose frame ends before the ring domain enters reset is
       executed and may cross to the core. The core may then use it from a
       beat 0, and read a new ``EPOCH_LENGTH`` at a spectrum end, until the
       reset values arrive.
   * - one register
     - two writes in successive frames
     - the later write wins.
   * - a status register
     - a ring read and a status capture in the same ``ring_clk`` cycle
     - the read returns the value before the capture.
   * - the input stream
     - beats during the initialization sweep or before the first tlast
     - the beats are ignored and never counted as alignment errors.
