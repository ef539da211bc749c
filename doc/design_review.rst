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
A change after the RTL freeze (commit ea4a915), in which each histogram bank
takes the maintenance write data into its read register and returns read data
from that register, was reviewed against the specification and gave R10 to
R17, all now closed. The bank proof of R12 and the trace comparisons were
run on copies of the RTL outside the repository. The mutant proof of R15 is
kept in ``tests/formal/mutant15`` with its run script. None of them is part
of CI.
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
   * - R10
     - A bank now returns a maintenance read from its read register in phase
       3, and the macro writes that same register in phase 3. If the refresh
       read and wrote one bank in one frame, the word just read would be
       stored instead of the new counts, and a read during the sweep would
       stop the sweep from clearing that word.
     - high
     - None needed. ``hist_search`` reads only in the fetch, the load lap, the
       X search (word 0 of Y) and the X rebinning lap, and writes a
       polarization only after its rebinning lap has drained. The Y lap waits
       for the X write-back, and the engine goes idle only after the Y
       write-back, so no frame holds both a read and a write. The assertion
       ``maint_read_write_apart`` checks it. It is off while ``rst_n`` is low,
       which is harmless because the sweep after every reset rewrites every
       word.
     - lane bench on a copy whose request decode also writes, in phase 3,
       the bank read in phase 1: all 12 runs stop at
       ``maint_read_write_apart`` in ``u_lane0.g_bank[0]`` (the workload run
       at 1,830 ns). The unchanged copy passes.
     - closed (commit ea4a915)
   * - R11
     - The bank now takes the engine's write data at the end of phase 2, a
       cycle before the write request is seen in phase 3. Write data that
       changed between phases 2 and 3 would be lost without any error.
     - medium
     - None needed for the current engine. The data come from the rebinning
       count registers through ``writeback_select``, which change only at the
       start of a lap, on a count write before ``drained``, and at the end of
       a phase-3 write, so the word is steady through every write frame. The
       specification's maintenance timing gives phase 2. No assertion checks
       the hold, so a later change of the engine must keep it.
     - bank proof of R12, which fails at step 516 once the hold is no longer
       assumed, and the bench traces of R12
     - closed (commit ea4a915)
   * - R12
     - The bank must still behave as specified in every phase: increments
       while a maintenance read or write is pending, the sweep, reset, and
       saturating increments, including back-to-back increments to one word,
       now that ``active_select`` is cleared after the increment write.
     - high
     - None needed. The select is loaded at the end of phase 0, used in phase
       2 and cleared at the end of phase 2, so only the phase-3 write sees
       zero. ``maint_load`` is high in phase 1 only while sweeping, so the
       increment word is never replaced by maintenance data. The next
       increment of a bank reads in the next frame, after the phase-2 write,
       and 65,535 still stays. ``hist_bank`` has no ``scan_en``, and shift can
       write the macros as it could before. The sweep after the core reset
       clears them.
     - SymbiYosys proof (abc pdr, 8 s) of the new bank against the frozen
       bank with the lane's old ``return_bank`` register. The macro is cut at
       its pins with shared free read data, the frame and sweep come from
       ``lane_control``, and reset is free after the first cycle. The macro
       enable is equal in every cycle, the write enable, address and write
       data wherever the macro is enabled, and the return word in phase 3,
       assuming R10 and R11. Without the R10
       assumption it fails at step 4. The whole bench on both versions, with
       every macro access and ``load_word`` capture of the four lanes logged,
       gives identical logs in all 12 runs (544,768 macro writes and 8,192
       loads in the workload run). The same logs differ, and all 12 runs
       fail, on a lane whose bank 4 loses the hold path of ``active_valid``.
       ``scripts/reset_xcheck.py`` on the RTL passes.
     - closed (commit ea4a915). Not run: scan shift simulation, which needs a
       netlist of the changed lane with chains
   * - R13
     - The engine captures ``load_word`` only at the end of phase 3 after a
       read, so the read word must be on the return bus in exactly that cycle.
     - high
     - None needed. The read request is registered at the end of phase 0, the
       macro is read in phase 1 and its data are registered at the end of
       phase 2 (``maint_load`` is low for the bank that was read), and
       ``maint_return`` is set at the end of phase 1. The word is on the bus
       for all of phase 3, the cycle that ``return_bank`` gave before. In
       phase 2 the bank drives its increment word and in phases 0 and 1 stale
       data, as before, and the engine does not sample them.
     - the ``load_word`` logs of R12 (same cycles and data), and the lane
       bench on commit ea4a915 (PASS, ``FIGURE latency_cycles`` 274 in all 12
       runs, 8 samples per cycle)
     - closed (commit ea4a915)
   * - R14
     - The correlation record puts 122 of the lane's 500 worst endpoints at the
       end of the engine's broadcast buses (82 ``wd_in`` pins and 40
       ``load_word`` registers). The change must cut these paths, and the
       paths that remain must be registered at both ends.
     - medium
     - The cut is made. A Yosys cone of the flattened RTL to the nearest
       flip-flops gives ``wd_in`` of bank 3 only that bank's ``read_word`` and
       ``active_select``, where before it reached the 32 count registers,
       ``writeback_select``, ``sweep`` and ``write_modified``. The
       ``load_word`` cone holds the eight ``read_word`` and eight
       ``maint_return`` registers instead of ``read_word`` and the lane's
       ``return_bank``, so the select tree is gone. Three long paths remain.
       The eight-to-one return OR into ``load_word`` and the write data into
       the eight read registers are registered at both ends. The request
       registers of ``hist_search`` still reach every macro's ``ce_in`` and
       ``addr_in`` through the lane's decode, unchanged. Note also that the
       macro's ``rd_out`` now passes a 2:1 mux before ``read_word``.
     - lane synthesis, placement, route and sign-off timing of the changed
       RTL, with the correlation figures repeated on the 500 worst endpoints
       (lane r8, clean runs c1 and c2)
     - closed. The global-route gap to sign-off on the 500 worst endpoints
       is 39.6 ps in lane r8 and 47.4 ps in c2, against 106.8 ps in lane r6.
       The lane meets setup without the Vt swap that r6 needed for 14 cells
       (+57.8 ps in r8, +21.9 ps in c2), and the read-return bus is no longer
       among the worst paths (the worst starts at ``rst_n``). The cost is 924
       more hold buffers at the tree than in r5. The gap is still over the
       30 ps target and stays in ``signoff/pending`` (``stage_margins``). The
       count of broadcast-bus endpoints among the 500 was not repeated.
   * - R15
     - Lane mutant 15 (``g_bank[4].u_bank.active_valid`` inverted) is counted
       as a survivor since the change, and the freeze record asks for a run
       that sees a bank lose its increments. The mutant loses none. It
       inverts the register's output for both its readers, the phase-2
       macro enable and its own hold path. The register loads v at the end
       of phase 0 and then takes the inverted value, so in phase 2 it holds
       not-v and the enable sees v. Reset clears it, and phase 0 never reads
       it.
     - low
     - None in the design or the testbench, because no test can catch an
       equivalent mutant. The sign-off mutant check proved it equivalent in
       lane r8 and c2, and stopped without a verdict ("Reached limit on the
       number of timeframes (8)") in both lane runs of c1 and in the release
       run, on the same netlist. The cause is not found. The lane scores 28
       or 27 of 30 accordingly, above the bar of 26.
     - ``tests/formal/mutant15/run.sh``: SymbiYosys proof (abc pdr, under
       2 s) of the mutant, made by Yosys ``mutate`` at run time, against the
       changed bank, with ``lane_control`` driving both, equal at every macro
       pin and the return word in every cycle from the second clock edge on,
       with reset in the first cycle. The same inversion at the enable only,
       without the hold path, fails at step 3 on the macro enable. The whole
       bench with the mutant in bank 4 of every lane passes, with macro and
       ``load_word`` logs identical to the changed RTL in all 12 runs
     - closed. The mutant is equivalent, and the mutant record ("Testbench,
       mutants, coverage", section "Lane mutant 15") says so with the proof
   * - R16
     - Every bank without a maintenance read now loads the engine's write
       data into its read register at the end of phase 2 and the macro's
       output at the end of phase 3. Its 128 read-register bits, the modify
       step and ``wd_in`` can therefore toggle twice in every frame in all
       eight banks, even when no refresh is running, where they used to
       follow the increment reads only.
     - low
     - None proposed, because the bank cannot know in phase 1 whether a write
       will follow. The extra activity should be seen in the lane's power
       figure.
     - lane ``power`` and ``ir`` checks with the workload activity of the
       changed RTL (lane r8, clean run c2)
     - closed, measured. The lane takes 83.58 mW in r8 and 83.67 mW in c2,
       against 83.00 mW in lane r6 before the change, so 0.58 and 0.66 mW
       more (0.7% and 0.8% of the lane). The difference also contains the
       layout differences between the runs (cell area 4,421.5, 4,363.8 and
       4,485.1 um2 in r6, r8 and c2), so the extra activity is not separated
       from them. IR drop in c2 is 0.378% (VDD) and 0.443% (VSS), within the
       lane's 1% share.
   * - R17
     - The change depends on a maintenance read and a maintenance write never
       meeting on one bank in one frame, but the table of meeting requests
       in the interface document does not list this pair.
     - low
     - Add a row for a histogram bank with a maintenance read and a
       maintenance write in one frame. They cannot meet because a
       polarization is written only after its reads, and the outcome if they
       did is that the read word is stored.
     - document review
     - closed. The row "a maintenance read and a maintenance write in one
       frame" is in the interface document ("Interface of rfib", section
       "Where requests meet"). It gives "cannot meet", with the reason and
       the assertion ``maint_read_write_apart``. The outcome if they did meet
       (the read word is stored) is given in R10.
