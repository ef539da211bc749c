=============
Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in writing it. Each finding came with a failing case
worked through the plan. A second reading of the plan added cases S1 to S4.
Three later changes (histogram banks turned R180 and MX with an early clock
for each pair, the lane outline derived from the cell area and the 4:3 die,
and ``SEARCH_BINS`` = 4) were reviewed the same way, which gave C1 to C4.
The review found the change to ``SEARCH_BINS`` sound: the refresh ends 214
cycles after its beat and the channel's next sample is at least 256 cycles
later.
The table keeps each case, the fix that went into the specification, and the
test or run that covers it. The status column says whether that test or run
has been done on the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The bank frame ran free, so a beat could reach its bank in a
       maintenance slot, and a gap of 1 to 3 cycles moved every later beat
       there. The single-port macro then gets two requests in one cycle.
     - high
     - A holding register in each bank keeps the increment for 0 to 3 cycles
       until the increment-read slot.
     - bench run ``gaps`` (gaps of 1, 2, 3 and 5 cycles, start-up at each
       frame phase) and the ``hist_bank`` assertion
     - passes (bench, commit fa4176e)
   * - R2
     - After one domain's reset the toggle follower and the sender's toggle
       can agree, so the core runs on reset values while the ring reads back
       programmed ones, or the reverse.
     - high
     - Four-phase handshakes, a whole-bank transfer after either reset, asked
       for by ``CONFIG_VALID`` from the core and sent by the ring after its
       own reset.
     - bench runs ``reset_core`` and ``reset_ring``, each after an odd and
       an even number of writes
     - passes (bench, commit fa4176e)
   * - R3
     - With an epoch of 256 spectra the refreshes of channel 255 and of the
       next epoch's channel 0 share one spectrum, and one engine cannot do
       both.
     - high
     - ``EPOCH_LENGTH`` has a floor of 512.
     - short runs at E = 512 across an epoch boundary, with the
       ``hist_bank`` and ``state_store`` assertions on
     - passes (bench, commit fa4176e)
   * - R4
     - The top's column was a 56 um gap between lanes, against a 12 um limit
       on channels, and a 12 um channel cannot hold the keep-out or the
       buffer macros.
     - high
     - Lanes abut with 12 um channels both ways, and a 46 um south band
       holds the keep-out, the buffers and the output path.
     - floorplan check of the placed top
     - passes on the placed top of run r6, whose placement the routed top
       r7 keeps (channels 12.000 um, keep-out free, lanes R180, MX, MY, R0)
   * - R5
     - A clip flag reaches the top about 262 cycles before its beat leaves,
       and the buffer word had no room for it.
     - medium
     - Each 16-bit buffer field is a 15-bit X+Y sum and the slot's flag.
     - bench runs ``clip`` and ``zero`` with clipped samples in every slot,
       ``m_axis_tuser`` compared on every beat
     - passes (bench, commit fa4176e)
   * - R6
     - A synchronously reset flop behind a clock gate whose enable is a write
       strobe sees no edge during reset, so programmed ring registers survive
       a ring reset.
     - medium
     - ``clock_gate`` ORs the synchronized reset into the enable, and the
       minimum reset length counts the latch's cycle.
     - bench run ``reset_ring`` (reset values read back) and the four-state
       reset simulation
     - bench passes; reset simulation passes on RTL and on the final
       netlists of top r7 and lane r6
   * - R7
     - With wide bins the median bin alone can hold half the counts, so the
       MAD came out zero and the scale infinite. A constant channel does this
       in every epoch.
     - medium
     - The MAD is (d + 1/2) bin widths, never zero.
     - bench run ``narrow`` (narrow noise and constant channels at 0 and
       65,535)
     - passes (bench, commit fa4176e); the second epoch is reached on 48 channels only
   * - R8
     - A registered ``scan_en`` in the lane would sit in a chain and follow
       the shift data.
     - medium
     - ``scan_en`` and ``scan_mode`` are plain nets at the lane boundary.
     - scan shift simulation through every chain of the final netlists
     - passes on the final netlists: 19 chains, 18,505 flops (top r7 with
       lane r6), and the lane's 4 chains of 4,180 flops
   * - R9
     - The lane's check fed its supplies over all its M7 pins and the top saw
       current only where its M8 lands, so the M7 run between landings was in
       neither check.
     - medium
     - Top M8 straps every 10 um per rail, and the lane's IR check is fed
       only at those crossings.
     - lane ``ir`` check with those sources, top ``ir`` with bump sites
     - passes: lane r6 0.38% / 0.36% (VDD / VSS) against 1%, top r7 ``ir``
       passes
   * - S1
     - After reset a channel refreshed from one RFI sample narrows its window
       far from the true level. Later samples fall outside it, and the window
       never comes back, so the channel stays blanked.
     - high
     - Samples outside the window count in the end bins. A median in an end
       bin that is not at the edge of the 16-bit range returns the state to
       its reset value and clears the histogram (specification, Refresh
       step 4).
     - bench run ``lost``, model tests of the refresh
     - passes (bench, commit fa4176e)
   * - S2
     - A filterbank restart in mid-spectrum left every channel misaligned for
       good, or, with a counter restarted at tlast, broke the refresh
       schedule.
     - high
     - An inconsistent tlast drops the spectrum, counts an alignment error,
       and input is ignored through the next tlast.
     - bench run ``align``
     - passes (bench, commit fa4176e)
   * - S3
     - The top's IR check named power only for the three buffer macros, while
       the lanes' current also flows through the top's mesh.
     - medium
     - None needed in the limits. The top's power check takes each hardened
       lane's power from the lane's own sign-off run, which is the sign-off
       command's default for a hardened block. The top's configuration must
       not override it.
     - top ``power`` and ``ir`` checks
     - passes on top r7, with the lanes' power from lane r6's run
   * - S4
     - A core reset during a status capture by the ring changed the held bank
       under the capture.
     - medium
     - The status bank has no reset, and after a core reset the core reloads
       it only once the ring's acknowledge has fallen. The ``rst_n`` minimum
       length covers the capture in flight.
     - bench run ``reset_core``, with the reset started in each cycle of a
       status transfer
     - passes (bench, commit fa4176e)
   * - C1
     - The memories' clock leads the median register by about 100 ps at SS
       but only about 42 ps at FF, while their 50 ps hold does not scale. A
       register at the earliest insertion (257 ps at SS) driving a memory
       input directly misses hold by about 48 ps at FF, and padding the
       merge output for it costs about twice that in setup at SS.
     - medium
     - Keep each bank's read, holding and frame registers on branches no
       earlier than the median register, and adopt the early memory clock
       only once FF hold and SS setup pass at the macro pins.
     - lane sign-off timing at SS and FF. At global route the flow's repair,
       with both corners loaded, left +10.5 ps setup and +8.0 ps hold.
     - passes: lane r6 sign-off, setup +28.0 ps at SS, hold +10.7 ps at FF,
       with the banks' registers on the register tree
   * - C2
     - At 51.3% the lane is below the 52% utilization target.
     - medium
     - Derive the outline at 52% from the instance area after repair, not
       from the synthesized cell area plus an allowance.
     - utilization figure of the sign-off placement group on the final lane
     - 53.0% on routed lane r6 (cells 4,422 um2 and macros 12,359 um2 in a
       31,664 um2 core); the derivation itself is unchanged
   * - C3
     - The lane stack is 46 + 2 x 143.4 + 12 = 344.8 um against a 344.7 um
       die, so the northern lanes overhang by 0.1 um. The lane size and
       origins are not snapped to the row and site grid before the die is
       derived.
     - low
     - Snap the lane outline and origins to the row and site grid first,
       then derive the die from the snapped values.
     - top floorplan check, macros check of the top
     - fixed: the die is rounded up to whole rows and sites from the lane
       outline (lane 223.614 x 143.370 um, die 459.270 x 344.790 um against
       a lane stack of 344.740 um), and the top floorplan check of run r6
       passes with every channel at 12.000 um
   * - C4
     - The lane's IR check is fed at fixed lane positions. With the new
       outline the top's M8 straps cross the northern and southern lanes at
       positions 7.2 um apart unless their offset satisfies
       y0 = 5.4 um modulo 10 um, so the lane's check covers only one row.
     - low
     - Set the M8 strap offset from the lane outline, and generate the
       lane's feed points from the top's layout.
     - ``scripts/ir_sources.py`` fails unless all four lanes land the M8
       straps at the same heights (it failed on run5's top, 13.83 against
       14.17 um), and the lane and top ``ir`` checks
     - fixed in the top grid (strap centres at (Y0 + Y1 + H) / 2 modulo
       5 um); the landing check passes on the r6 floorplan
