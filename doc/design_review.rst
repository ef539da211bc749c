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
run on copies of the RTL outside the repository and are not part of CI. The
mutant proof of R15 is kept in ``tests/formal/mutant15`` with its run script,
and ``make check-formal`` runs it in CI and in ``make own-checks``.
The flow change of release 1.1 (commits 0c3957b and 482b99e) was reviewed on
its scripts and on the lane of trial run T up to global route, which gave
R18 to R28. Release 1.2 (commit f9c2195) put the fixes of R18 to R27 into the
flow, and its record run t4 and clean run c4 close them. The scan re-stitch
and scan hold margin of release 1.2 were reviewed as a plan, with the new
procedures run on copies of c3's placed trees, which gave R29 to R32. R33 to
R38 are weaknesses that the work on the fixes and the runs found.
Release 1.3's spare-cell plan and its check, the metal-only ECO stage and
its checks, and the top's flow changes were read by an independent reviewer
while the lane of record run t6 was being placed and before its top and the
clean run started, which gave R42 to R53 (the reviewer's F1 to F12). R40,
R41, R54, R55 and R56 came from the runs of release 1.3. Release 1.4, the
change of zero mode in metal, was read by one more independent reviewer
before its release runs (V1 to V5, here R57 to R61), and its trials gave
R62 and R63. Release 1.5 mends two defects of the top's RTL (R64 and R65),
and its change of the beat alignment and reset plan was read by another
independent reviewer before its runs (V1 to V7, here R66 to R72). Its
record run t7 gave R73.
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
   * - R18
     - The hold cells and the rest of the kit's don't-use list are not in
       force when the detail placement hooks repair. ORFS's
       ``detail_place.tcl`` never calls ``set_dont_use``, and each session
       starts without one, so ``repair_design_helper`` and the setup repair
       in both ``detail_place.tcl`` hooks may pick any cell. In T's lane,
       ``3_5_place_dp.odb`` has 9 new ``BUFx2_ASAP7_75t_R`` (6 ``wire``
       cells from slew repair and 3 ``rebuffer`` cells, such as
       ``g_bank[5].u_bank/u_sram/wire8667``), 4 NOR2 gates sized to
       ``NOR2x1p5_ASAP7_75t_L`` and 5 scan flops sized from SDFHx1 to SDFHx2
       or SDFHx4. The 9 buffers and 2 of the NOR2x1p5 are still in
       ``5_1_grt.odb``. The baseline says the hold cells are barred for every
       step, which is true from the tree on only.
     - medium
     - Both ``detail_place.tcl`` hooks call ``set_dont_use
       $::env(DONT_USE_CELLS)`` before they repair. The floorplan checks of
       both levels count instances of the hold cells whose leaf name does
       not start with ``hold``, and instances on the don't-use list, and fail
       on any. That check must be seen to fail on T's ``3_5_place_dp.odb``.
     - instance masters of T's lane ``3_4_place_resized``, ``3_5_place_dp``,
       ``4_1_tree``, ``4_cts`` and ``5_1_grt`` compared. The tree and global
       route added none outside hold repair (5,908 and 811 hold cells, every
       one named ``hold``).
     - closed (t4, c4). Both hooks call ``set_dont_use``, and
       ``scripts/kit_cell_check.tcl`` does the counting in both floorplan
       checks. ``tests/kit_cells_fail.sh`` fails T's ``3_5_place_dp.odb``
       (9 hold cells not named ``hold``, 5 don't-use cells) and a top copy
       with two such cells added. On c4's ``6_final.odb`` both levels have
       0 and 0.
   * - R19
     - ``stage_margins`` and ``wire_cap_check`` accept only the RC file that
       the checkout's ``kit.mk`` names, and never look at the file that the
       run sourced. The margins of both ``config.mk`` files were measured
       that way on c2, whose flow estimated with the kit's table and clock
       wires on M5 (the 1.0 ``kit.mk`` sets ``LAYER_PARASITICS_FILE`` to
       ``set_rc.tcl``). The same c2 global-route setup loss of the lane is
       41.1 ps in ``signoff/pending`` and 46.5 ps in ``config.mk``, and the
       top's placement loss 213.6 against 422.9 ps. c2's stage SDCs also
       carry the release 1.0 latencies, not the clock groups. So these
       margins are a forecast for 1.1, not losses "as the flow ran it".
     - medium
     - Both scripts take the RC file from the run's own stage logs, where
       ``load_design`` logs ``source .../set_rc_LEVEL.tcl``, and fail when
       the logs name none or a file whose content differs from the one they
       time with. That must be seen to fail on c2. The margins are then
       measured again on T.
     - ``stage_margins`` and ``wire_cap_check`` on T after its sign-off. T's
       13 lane stage logs from ``1_synth`` to ``5_2_route`` all source
       ``set_rc_rfib_lane.tcl``, which is what the check would compare.
     - closed. Both scripts read the RC file from the run's stage logs and
       compare it, with every file it sources, to the checkout's.
       ``tests/rc_of_run_fails.sh`` fails c2 (its logs source the kit's
       ``set_rc.tcl``, different at line 20) and passes c3. The margins were
       measured again on c4 (runs/release_1_2.rst).
   * - R20
     - The new margins are not reached, or do not cover the loss, and the
       flow goes on without a word. The lane's global-route setup repair aims
       at 47 ps and stopped at +41.9 ps on
       ``u_search/u_array/u_gate/u_icg/ENA`` with only the warning RSZ-0062
       (T, ``5_1_grt.log``). Global route started from -39.5 ps, against
       -27.2 ps in c2. Placement and the tree reached their 80 ps (+80.3 and
       +80.4 ps), but 80 ps is the cap and c2's losses there were 267.8 and
       273.9 ps, so the requirement that margins cover the losses is still
       missed. Hold repair reports 5,908 + 585 buffers (RSZ-0032) against
       4,812 + 227 in c2, and ``5_1_grt.odb`` holds 811 new ``hold`` cells.
     - medium
     - None in the flow until T's losses are measured (R19). The run record
       of T must give the RSZ-0062 line and the hold buffer counts. The
       ``stage_margins`` row in ``signoff/pending`` stays until a run meets
       it.
     - ``stage_margins`` on T, sign-off timing of T's lane
     - open. t2's RSZ-0062 line and hold counts are in runs/release_1_1.rst,
       and c4's losses in runs/release_1_2.rst. The ``stage_margins`` row
       stays in ``signoff/pending``.
   * - R21
     - The clock-group latencies are removed only in the ``cts_post.tcl``
       hooks, after ORFS's own tree step. A latency on a pin overrides the
       built tree at that pin even with propagated clocks. On T's
       ``4_cts.odb`` with ``3_place.sdc``, the path from
       ``g_bank[3].u_bank/read_word[82]$_DFF_P_`` shows "clock network delay
       (ideal) 3.00" after ``set_propagated_clock``, and 386.6 ps of slack
       instead of 415.2 ps once ``rfib_unset_clock_groups`` has run. So
       ORFS's "cts final" figures in ``4_1_cts.json`` (setup skew 200.5 ps,
       worst setup +20.9 ps, worst hold -17.7 ps) are those of the table, not
       of the tree. The comment in ``constraints/clock_groups.tcl`` says the
       unset runs before the tree buffers the gate outputs, but it runs
       after, and the branch entries are covered only through
       ``all_registers``.
     - low
     - Call ``rfib_unset_clock_groups`` in both ``cts_pre.tcl`` hooks, before
       the tree is built, so that the branch lookup and the comment hold and
       ORFS's figures see the tree. A flow check fails if ``4_cts.sdc`` or a
       later stage SDC sets a latency on a pin of a register, clock gate,
       memory or lane.
     - ``grep set_clock_latency`` on T's lane SDCs: none on register, gate or
       memory pins in ``4_cts.sdc``, ``5_1_grt.sdc`` and
       ``updated_clks.sdc`` (the 26 left are on tie outputs, R22)
     - closed (t4, c4). Both ``cts_pre.tcl`` hooks remove every pin latency
       before the tree, and ``scripts/stage_constraint_check.sh`` finds no
       pin latency in ``4_cts.sdc`` or any later SDC of either level.
       ORFS's own "cts final" figures now see the tree, but with the port
       budgets of before the tree (R33).
   * - R22
     - Latencies on pins that the floorplan deletes reappear under other
       names. The SDC is applied at ``1_synth`` to 4,335 pins. The
       floorplan's ``eliminate_dead_logic`` removed 429 instances, 104 of
       them flops with a latency (bits 20 to 63 of ``start_state_x`` and
       ``start_state_y``, and 16 in ``u_state``), and ``repair_tie_fanout``
       then made 268 tie cells, which took
       over the deleted pins. In ``2_1_floorplan.sdc`` the 104 entries name
       pins of the new tie cells: 25 ``CLK`` pins that a tie cell does not
       have (``u_state/g_macro[2].u_sram/u_macro_156/CLK``), 27 tie outputs
       and 52 supply pins. Every later stage up to the tree reads that SDC
       with 25 or 27 warnings ``STA-0363 pin ... not found`` (9 logs of T,
       none in c2), so the flow SDC holds constraints that match nothing and
       nothing fails. 26 entries on tie outputs (``u_macro_268/H``,
       ``u_search/_1817__9/L``) stay in ``4_cts.sdc`` and ``5_1_grt.sdc``,
       because the unset covers only register and group pins. A latency on a
       tie output has no effect on timing.
     - medium
     - Apply the clock groups in a hook at the end of the floorplan step,
       after the netlist clean-up, instead of at ``1_synth``, and let
       ``rfib_unset_clock_groups`` remove the latency of every pin that has
       one. The flow fails on any ``STA-0363`` in a stage log, so that a
       constraint of the flow SDC that matches nothing stops it, as the
       requirements ask of CI.
     - diff of the latency lines of T's ``1_synth.sdc`` and
       ``2_1_floorplan.sdc``, ``STA-0363`` counts in T's and c2's lane
       logs, masters from ``4_cts.odb`` (``TIEHIx1`` and ``TIELOx1``)
     - closed (t4, c4). The floorplan's last hook applies the groups
       (4,231 pins in the lane's ``2_1_floorplan.sdc``, every one a clock
       pin of a register, gate or memory), and the stage check passes on
       every stage log of both levels with no STA-0363.
   * - R23
     - The clock-group table is keyed by instance names of c2. A name that
       is gone stops the SDC read at ``1_synth``
       (``clock group ... has no clock pin``), so that case is loud. A clock
       gate or memory that is new gets no entry and no error. Its clock pin
       stays at zero latency and its registers take the free value, which
       misjudges its enable and memory paths before the tree by up to the
       160 ps of the table's earliest gate.
     - low
     - ``rfib_apply_clock_groups`` fails when a clock gate or memory of the
       netlist has no entry, and names it. ``make clock-groups`` is run again
       after every netlist change.
     - T's ``3_place.sdc`` against the table and ``3_place.odb``: all 35
       gates and 12 memories found, and each of the 1,398 registers behind a
       gate carries its branch value
     - closed. ``tests/clock_groups_missing.sh`` names the gate and the
       memory that a shortened table lacks.
   * - R24
     - With the placed-lane abstract (CI, and any top run before the lane's
       views exist), the lanes' clock pins still get -243.7 to -245.0 ps.
       ``lane_abstract.sh`` drops the clock-tree arcs of a placed lane, whose
       outputs are timed from an ideal clock, so the top sees the lanes'
       registers about 244 ps ahead of its own. Release 1.0 read the
       ``max_clock_tree_path`` arc and set nothing when it was missing. The
       top's floorplan repair in CI therefore works on paths into the lanes
       against a capture edge that is 244 ps too early.
     - low
     - Apply the ``lane`` entries only when ``RFIB_LANE_LIB`` has a
       ``max_clock_tree_path`` arc. With the routed views, which
       ``make signoff`` uses, the table's value stands.
     - the top's ``1_synth.sdc`` and floorplan log of a CI run
     - closed. The top's floorplan log of CI run at f9c2195 gives
       "u_lane0 keeps zero latency, the lane view has no
       max_clock_tree_path arc" for each lane, and the routed views of t4 and
       c4 have the arc.
   * - R25
     - The hold cells on ``DONT_USE_CELLS`` also reach synthesis, since ORFS
       passes the list to ABC as ``-dont_use`` (T, ``1_2_yosys.log`` line
       382). c2's synthesized lane had 392 ``BUFx2_ASAP7_75t_R``, and T's has
       none (1,252 ``BUFx2_ASAP7_75t_L`` against 854). The release therefore
       changes the netlist from synthesis on, while its RC fit, clock groups
       and margins come from c2's netlist.
     - low
     - None needed for the function. The outline is unchanged (cells 3,701
       against 3,702 um2, lane 223.182 x 143.370 um in both). The baseline
       must say that the hold cells are barred in synthesis too, and that
       1.1's netlist is not c2's.
     - ``1_2_yosys.v`` of c2 and T compared by buffer masters
     - closed. doc/baseline.rst ("Hold cells") says so.
   * - R26
     - ``clock_tree.tcl`` takes the top's leaf, delay and lane cells by
       position in ``KIT_CLOCK_CELLS`` (third from last, second from last,
       last), which assumes the file is sorted by drive. ``setup.py``
       checks the use column but not the order, so a new line at the end,
       or a drive cell above the root, changes the lane driver and the slew
       ladder without an error.
     - low
     - ``setup.py`` exports the root and drive cells by use, and fails
       unless the cells are listed in increasing drive. ``clock_tree.tcl``
       takes them by use.
     - T's ``kit.mk``: ``CTS_ROOT_BUF`` BUFx12, builder list BUFx4, BUFx8,
       BUFx12, and ``KIT_CLOCK_CELLS`` ending in BUFx16f, as in c2. The top's
       cells are therefore those of release 1.0.
     - closed. ``setup.py`` fails unless the list runs builders, root and
       drive in rising drive (``tests/clock_cells_order_fails.sh``), and
       ``clock_tree.tcl`` takes the cells by use. The kit of t4 chose the
       same cells as c3's.
   * - R27
     - The level's RC file must reach every step. ORFS's
       ``detail_place.tcl`` sources the kit's ``setRC.tcl`` after its PRE
       hook, so the legalizer's estimate and the "detailed place" figures of
       ``3_5_place_dp.json`` are on the kit table. The views scripts pass
       ``DONT_USE_CELLS`` without the hold cells and take the level's RC from
       ``kit.mk``.
     - low
     - None needed for the repair. Both POST hooks source
       ``LAYER_PARASITICS_FILE`` again before they estimate. The views
       repair nothing and time the routed level from its SPEF. Only the
       stock detail placement figures are on the kit table.
     - T's lane logs: ``set_rc_rfib_lane.tcl`` sourced by ``load_design`` in
       all 13 stage logs, and the layer table printed at the floorplan
       matches ``rc_rfib_lane.tcl`` (M2 0.0315 kohm/um, 0.171 fF/um)
     - closed. No change was needed at the top either, since its
       ``detail_place.tcl`` sources ``LAYER_PARASITICS_FILE`` first and
       ``load_design`` sources the level's file in every stage log of t4's
       top.
   * - R28
     - One slew target of 40% from placement on was meant to stop global
       route buffering nets that the earlier stages left alone. In T's lane
       global route still found 112 slew violations and added 310 buffers on
       103 nets (775 on 305 nets in c2), against 8 buffers on 4 nets at
       detail placement and 4 on 2 nets at the tree. With R20's hold buffers,
       the lane is at 54% (17,074 um2) from the tree on, against the 52%
       target.
     - low
     - None needed. The remaining nets are long in the global routes and not
       in the placement estimate, and 54% is within the floorplan check's 3
       points. The final figure must be read on T's ``6_final.odb``.
     - floorplan check on T's ``6_final.odb``, sign-off slew check
     - closed on t4 and c4. Global route found 107 slew violations and
       added 286 buffers on 106 nets. The routed lane is at 53.3%
       (4,404.6 um2 of cells), within the floorplan check's 3 points.
   * - R29
     - The top's re-stitch in strict arrival order doubles the chains' wire
       (chain 16 from 4,064 to 8,449 um, chain 17 from 4,201 to 9,361 um)
       with single hops up to 312 um, some on functional outputs. On c3's
       placed top it made 79 slew and 1 capacitance violation (963 ps at
       ``u_stream_in/lane_data[62]/SI``) and took ``m_axis_tuser[1]`` from
       +225.9 to +46.3 ps at SS, since the top's tree hook did no slew
       repair.
     - medium
     - At the top, clusters within 5 ps of arrival are taken nearest first
       (``SCAN_ARRIVAL_BIN`` = 5), and slew repair and legalization follow
       the re-stitch.
     - t4's and c4's top: chains 16 to 18 at 4,297, 4,654 and 931 um,
       22 slew violations mended with 80 buffers on 20 nets, worst setup
       +80.2 ps at SS after the tree's repair
     - closed. The price is hold cells, see R37.
   * - R30
     - The clean-up after the re-stitch deleted every buffer in the block
       that drove nothing, the tree's 242 ``clkload`` cells in the lane and
       86 at the top among them, which moved flop clock arrivals by up to
       1.9 ps after the order had been taken from them.
     - low
     - Only buffers that the walk along the old chain passed are deleted.
     - t4's lane: 370 ``clkload`` cells in ``4_1_tree.odb`` and in
       ``4_2_stitch.odb``, 8 buffers removed
     - closed
   * - R31
     - The plan said that a segment's entry is the only hop that climbs in
       arrival. With the last flop fixed, the hop into it climbs too (lane
       chain 2 by 25.6 ps).
     - low
     - None in the flow, since the second hold pass repairs these hops. The
       baseline names both hops.
     - ``scan_restitch.rpt`` of t4
     - closed
   * - R32
     - The scan-shift check compared only the first and last flop and the
       length of each chain, so two inner flops swapped would pass, because
       a flush cannot tell them apart.
     - low
     - The re-stitch writes every chain's order (``scan_order.txt``), and
       ``scripts/scan_shift.py`` compares the traced netlist with it flop by
       flop.
     - ``tests/scan_shift_fails.sh`` on t4: the final netlist passes, and
       copies with a hop skipped, the first flop swapped and two inner flops
       swapped (positions 250 and 500 of chain 0) each fail
     - closed
   * - R33
     - With the latencies removed before the tree, ORFS's "cts final"
       report sees the tree but still times the ports with the budgets of
       before the tree, since the hook reads the SDC again only afterwards
       (a helper's lane trial: -202.3 ps setup at ``out_y[7]``, -354.7 ps
       hold from ``scan_in[0]``).
     - low
     - None. The hooks' own reports and ``stage_margins`` time the tree
       with the stage's own SDC, and no step repairs on ORFS's figures.
     - ``4_cts_final.rpt`` of the trial
     - open, report only
   * - R34
     - ORFS's floorplan repair runs before the floorplan's last hook, so it
       now times without the clock groups, as synthesis does.
     - low
     - None yet. The repair there is small, and placement and every later
       repair see the groups.
     - ``2_1_floorplan.log`` of t4
     - open
   * - R35
     - With the don't-use list in force, the lane's detail-placement repair
       stops at +67.5 ps against its 80 ps margin
       (``u_search/load_word[44]``), where T, free to use the barred cells,
       reached +80.3 ps.
     - low
     - None. The tree's repair aims at 80 ps again.
     - ``3_5_place_dp.log`` of t4
     - open
   * - R36
     - The stage check reads every log in the work folder, so a work folder
       reused from an older flow fails on its stale logs.
     - low
     - None. It fails safe, and ``make signoff`` starts from an empty
       ``build/``.
     - reading of ``scripts/stage_constraint_check.sh``
     - open
   * - R37
     - Leaf clusters taken nearest first within 5 ps at the top let hops
       climb up to 5 ps, and the top kept 791 SI hold cells at the tree.
       On t4's placed tree, with the tree hook's steps run alone, strict
       order gave 796 hold cells, 2 ps bins 867 and 5 ps bins 905, with
       chains of 7.3, 4.7 and 4.3 mm (chain 16). With 5 ps the routed top
       has 2,251 hold cells, 95 over half of 1.1's.
     - medium
     - Proposed: strict order at the top too, with the slew repair that
       R29 added. Trial t5 runs it.
     - trial t5 (runs/release_1_2.rst): 2,104 hold cells at the top
       (770 SI), +74.7 ps setup, chains 16 and 17 at 7.3 and 6.9 mm.
       Release 1.3 uses strict order at the top, and record run t6 holds
       1,839 hold cells there (745 SI), chains 16 and 17 at 7.6 and 7.5 mm
       (runs/release_1_3.rst)
     - closed
   * - R38
     - The top of record run t4 and clean run c4, at one commit and thread
       count, have the same netlist and placement but different detailed
       routes (setup +72.3 and +69.0 ps). The one new step that depends on
       memory addresses is the re-stitch, which deletes the old hops'
       buffers that drive nothing in the order of ``lsort -unique`` on their
       object handles, so the database may order later objects by that. No
       rerun has proved this to be the cause.
     - low
     - Release 1.3 removes the buffers by name (and through the resizer,
       R40). No other step of the flow's own scripts orders objects by
       handle (review of 1.3). The GDS writer stamps the time into every
       BGNLIB and BGNSTR record, so ``scripts/compare_runs.py`` compares the
       GDS with those words masked (R55).
     - ``scripts/compare_runs.py`` on record run t6 and clean run c5 at both
       levels (runs/release_1_3.rst)
     - closed
   * - R39
     - Release 1.2 must not give away setup, but the top's sign-off setup
       fell from +86.6 ps (c3) to +69.0 ps (c4, +72.3 ps in t4). The worst
       path is of 1.1's class, a lane's scan output through the top's
       output buffer to a ``scan_out`` port in the func mode
       (``u_lane2/scan_out[3]`` to ``scan_out[11]``). The lane view's
       clock-to-output is 520 ps, 6 ps more than in c3, and the output
       buffer takes 176 ps with an 87 ps input slew from 27 fF of wire.
     - low
     - None in 1.2. Release 1.3 puts a repeater on each lane scan output.
       At the lane pin (t6's second top) it left 73 ps of wire and a 226 ps
       edge at the output buffer and gave +53.1 ps, and halfway to the
       output buffer +76.5 ps, short of +86.6 ps. The lane's own
       clock-to-``scan_out`` is 529 ps, timed in the lane in the shift mode
       only.
     - sign-off timing of c4, t4 and t6
     - open
   * - R40
     - In record run t6 the lane's first repair after the re-stitch crashed
       (SIGSEGV in ``repairDriver``). With the old handle order it stopped
       with ORD-2018 instead, and with no buffer deleted it ran through. The
       idle hop buffers were destroyed in odb behind the resizer, which
       kept them in its driver list. c3 and c4 ran the same code without a
       crash, by chance of memory.
     - high
     - The re-stitch hands the idle buffers to ``remove_buffers`` by name,
       after ``estimate_parasitics -placement`` (EST-0104 without it).
     - t6's lane tree stage rerun four times (crash, ORD-2018, no deletion,
       ``remove_buffers``), then t6 and c5 through the tree
     - closed
   * - R41
     - ``global_connect`` passes over don't-touch cells, so spare cells
       marked before it had no supplies. CI at bd7071e failed the lane
       gate's grid check on 1,430 spare supply pins.
     - high
     - Supplies are connected before the spares are marked don't-touch.
     - lane gate in CI, the grid check of t6 and c5
     - closed
   * - R42
     - Review F1: the flow marks every spare tie net don't-touch, and the ECO
       stage refused to take a pin off a don't-touch net, so no spare of a
       flow-built lane could be used. The first trial base left the tie
       nets unmarked and the spare flops' clocks open.
     - high
     - The stage clears the mark on the spares that the change file names
       and on their tie nets, edits, and sets it again.
     - trial on t6's lane (``runs/eco_trial.rst``): the old stage stops on
       ``spare_37_low``, the new one passes, both spares and tie nets stay
       don't-touch
     - closed
   * - R43
     - Review F2: the ECO router's scratch copy blocked another net's shape
       only if its centre lay in the window, so long wires through the
       window were not seen, and the first trial base had four shorts with
       an empty DRC report.
     - high
     - Every shape that touches the window is blocked, and the router's DRC
       runs over the window on the base and the ECO'd block, failing on any
       new violation or a missing report.
     - ``tests/eco_drc_fails.sh`` fails on a short against an untouched net
       and on the old base's M4 short, the trial passes
     - closed
   * - R44
     - Review F3: check (c) built the intended netlist from the same change
       file, so a wrong change file passed (an inverter for the buffer).
     - high
     - In 1.3 the intended netlist was the base netlist for a timing ECO, or
       one given for a functional ECO. Release 1.4 removes check (c) and its
       fail test: sign-off's ``equiv`` proves the ECO'd lane against the 1.4
       RTL synthesized alone (``files.synth``), and ``rtl`` against the RTL.
     - ``equiv`` and ``rtl`` of the 1.4 lane sign-off
     - superseded by sign-off
   * - R45
     - Review F4: check (d) and the make target were missing, a missing DRC
       report counted as clean, and ``--no-checks`` exited 0.
     - medium
     - Both now fail (exit 1 and 3), and ``make eco-trial`` runs the stage
       and the fail tests. Check (d) is a ``signoff run`` of the ECO'd lane.
     - runs on the first trial folder, and check (d) on the trial
       (``runs/eco_trial.rst``)
     - closed
   * - R46
     - Review F5: the clock-tree check left out spare flops only at the top
       level of a netlist, so the lanes' 220 spare flops would count as
       unclocked at the top, and it compared counts, not pins.
     - medium
     - It takes register clock pins by name, and leaves out
       ``spare_NN_flop`` at any depth.
     - ``make check-clock-tree`` on c5
     - closed
   * - R47
     - Review F6: with 55 lane clusters, the reach bound of 25 um catches
       the loss of only two of them (spare_28 and spare_53 on t6), and
       nothing counted the clusters.
     - medium
     - The check also demands every cluster of the insertion report
       (``spare_cells.rpt``) whole. The bound stays as the plan's reach
       figure, derived in the baseline.
     - ``tests/spare_reach_fails.sh`` on t6's lane: spare_53 removed fails
       by the count and by reach (34.5 um)
     - closed
   * - R48
     - Review F7: the spare check passed spares with open inputs or
       supplies, or inside a halo, the keep-out or the port band.
     - medium
     - It checks each spare's pins against its tie net and the supplies, and
       its box against the 5 um band, the macros with the flow's row halo
       and the blockages.
     - fails on a copy of t6's lane with ``spare_00_nand0/A`` open and on
       the prototype lane with clusters in the port band
     - closed
   * - R49
     - Review F8: the clock nets of the top's own global-route estimate were
       taken by net type, which can miss nets that reach clock pins, and a
       later estimate or a resized flop returns to the level's table.
       ``scripts/stage_margins.tcl`` still estimates global route with the
       level's table only.
     - medium
     - Clock nets are walked from every register and macro clock pin back
       through the tree (307 nets on c4's top, as many as by type).
     - t6's and c5's global-route logs (``Clock nets estimated``)
     - closed in the flow, stage margins open
   * - R50
     - Review F9: the re-stitch counts buffers as removed without checking
       that ``remove_buffers`` removed them.
     - low
     - None in 1.3, whose flow was frozen for the record run.
     - reading of ``flow/common/scan.tcl``
     - open
   * - R51
     - Review F10: the hand-off took a spare list with its header alone.
     - low
     - A list or scan order without rows fails the manifest. From 1.4 the
       lane's list marks the spares that the ECO uses and is held to the
       final netlist: each spare present with its master, a free one tied
       low with its output open, a used one on signal nets
       (``scripts/spare_list.py``).
     - ``tests/spare_list_fails.sh``: the ECO'd netlist passes, the base
       netlist, a used spare tied back and a free spare on a signal net fail
     - closed
   * - R52
     - Review F11: the lanes' scan output buffers at the top were not
       protected. Marking them don't-touch before ``global_connect`` left
       their 32 supply pins open, and t6's first top failed sign-off's grid
       and IR checks.
     - low
     - They are don't-touch once their supplies are connected.
     - t6's top sign-off, rerun after the fix, and c5
     - closed
   * - R53
     - Review F12: checks (a) and (b) did not compare port pins or
       blockages.
     - low
     - Check (b) compares the DEF's PINS and BLOCKAGES too.
     - fails on ``rst_n`` moved by one M4 track
     - closed
   * - R54
     - Release 1.3 must keep the lane at +38.4 ps of setup or more, but t6's
       lane signs off at +28.3 ps. The worst class is again ``rst_n`` to the
       banks' ``active_valid`` registers. Its last net (``net7946``) runs
       113 um east to 21 reset gates, and the far gates see 178 ps of slew
       in the flow's final report. The spare clusters in the strip under the
       banks moved that placement.
     - medium
     - None in 1.3. Proposed: buffer the reset fan-out per pair of banks in
       the flow, as the ECO trial did with two spares (+1.4 ps), or give the
       reset net a slew target of its own.
     - sign-off timing of t6 and c5
     - open
   * - R55
     - Two runs cannot give byte-identical GDS, because the GDS writer puts
       the time of writing into every BGNLIB and BGNSTR record (166 in the
       lane).
     - low
     - ``scripts/compare_runs.py`` compares the GDS with those time words
       masked and the DEF and netlist byte for byte. From 1.4 every final
       GDS is written with its time words set to zero
       (``scripts/gds_no_stamps.py``), and ``--exact-gds`` demands the GDS
       byte for byte.
     - ``tests/compare_runs_fails.sh`` on t6's lane: new time stamps alone
       pass, one changed coordinate fails; c6's GDS of both levels byte for
       byte as c5's with the time words zeroed, and c6's ECO'd lane as
       trial e7's
     - closed
   * - R56
     - The installed detailed router cannot route only the nets that an ECO
       touches. On one two-pin net of lane c4 with its wire destroyed, it
       read the guides of every net, assigned tracks to all of them and
       stopped after six minutes with DRT-1231 on a pin that the change did
       not touch, in two runs (``tests/eco/router_smallest.tcl``).
     - medium
     - The ECO stage routes the touched nets in a scratch copy of the block,
       with every other net's nearby wires as fixed special wires, and
       copies the new wires back. The router still passes over the whole
       die on each iteration, so a change whose nets span the level is slow.
     - ``runs/eco_trial.rst``: the trial's five nets routed clean in two
       iterations, and checks (a), (b) and the DRC over the window pass
     - open, worked around
   * - R57
     - Review V1: ``make signoff`` began with ``lane-final``, which told the
       flow to read the lane RTL from the base copy, but only
       ``lane-synth`` made that copy. From an empty ``build/`` synthesis
       would have found no ``rfib_lane``. CI hid it, since it runs
       ``lane-synth`` first.
     - high
     - Every lane stage target depends on ``lane-base-rtl``, which leaves
       an unchanged copy with its dates, so the flow does not synthesize
       again.
     - the clean ``make signoff`` of release 1.4 (c6), from an empty
       ``build/``
     - closed
   * - R58
     - Review V2: the 1.3 base is ``rtl/lane`` with the 1.4 patch reversed.
       A later edit of ``rtl/lane`` would have gone into the base unseen,
       since ``patch`` applied nearby changes with fuzz. The requirements
       keep a frozen design's RTL and apply an ECO as a patch to a copy;
       the 1.4 issue asks for the changed lane in ``rtl/``.
     - medium
     - The patch is applied with no fuzz, and the copy must equal release
       1.3's lane RTL by the sha256 of every file
       (``eco/rfib_lane_1_3.sha256``). The RTL change stays in ``eco/`` as
       the patch, and ``rtl/`` holds 1.4 as the issue asks.
     - ``make -C flow lane-base-rtl`` fails with one digest changed
     - closed
   * - R59
     - Review V3: neither ``[frozen]`` table compares with release 1.3
       itself, since both start from the same run's base, and
       ``make signoff`` did not run the comparison with 1.3.
     - low
     - ``make signoff`` checks the rebuilt base's final DEF and netlist
       against 1.3's digests right after each base level
       (``check-base-lane``, ``check-base-top``, also among the own checks).
     - ``scripts/compare_runs.py --digest`` fails on c5's top against the
       lane's digest; the clean run of 1.4
     - closed
   * - R60
     - Review V4: the integration notes and R44 still named the removed
       checks (a) and (c) and their fail test.
     - low
     - Both are rewritten for 1.4.
     - reading of ``doc/integration.rst`` and this table
     - closed
   * - R61
     - Review V5: the change record said "both polarizations of a beat",
       and an input beat carries four channels.
     - low
     - It now says both outputs for a channel, and that the other channels
       of the beat are not affected.
     - reading of ``doc/specification.rst``
     - closed
   * - R62
     - In the ECO's scratch copy the held nets are special nets, and the
       router meets no corner-spacing rule against them. The first 1.4
       trial failed sign-off's routing check (M3 corner spacing between
       ``u_normalizer_x/_0134_`` and ``_0548_``), and with the keep-out of
       R63 a route gave nine such places. A held scan-in pin beside the
       flag's D pin also blocked the only access to D.
     - high
     - The stage compares the merged block's DRC over the window with the
       base's after each round, blocks each new violation's place and
       routes the touched nets again (at most four rounds). The change
       file reroutes ``_0548_`` and the flag's scan-in net with the touched
       nets.
     - trial e7 and c6: two rounds, nine places blocked, no new violation
       in the window; sign-off's ``routing`` and ``drc`` pass on c6's lane
       and top
     - closed, the router's gap open
   * - R63
     - The first ECO'd lane's abstract differed from 1.3's: its new wires
       lay outside 1.3's obstructions on M3, M4 and M5 (3.7, 9.9 and 0.08
       um2), and the top, built with 1.3's abstract, failed sign-off's
       ``macros`` check on the lane's LEF.
     - high
     - New metal of the ECO must stay inside the obstructions of the
       abstract that the top was built with (``scripts/eco_keepout.py``),
       and the hand-off keeps that abstract once
       ``scripts/lef_cover_check.py`` sees every M2 to M7 shape of the
       ECO'd GDS inside it.
     - ``tests/lef_cover_fails.sh``: the ECO'd GDS passes and a copy with
       one uncovered M4 square fails; the top's ``macros`` check of c6
     - closed
   * - R64
     - Beat k (k mod 4 = 0) accepted in cycle t, an early tlast in t+1, a
       tlast in t+2 that ended the resynchronization and beat 0 in t+3:
       both beats reached bank 4p+0 three cycles apart, and ``hist_bank``,
       which holds one increment a frame, dropped beat 0's in one case of
       four (``one_increment_held`` fired). Thirty such restarts gave beat
       0 after the next refresh as 0xd0d0d0d0 instead of 0xe8e8e8e8.
     - high
     - A tlast ends the resynchronization only when it also comes at least
       three cycles after the last accepted beat (specification, Beat
       alignment), so beat 0 comes four cycles after it at the earliest.
     - bench case ``restart`` in the align run, at each of the four bank
       phases, checked through the reference model; it fails on the 1.4
       RTL
     - closed
   * - R65
     - Both ``reset_sync`` flops had an asynchronous clear, so each
       synchronized reset fell anywhere in the clock period and reached the
       other flops through a buffered net with skew. A ``ring_node`` frame
       could leave with byte 3 cleared and still valid, ``status_sync``
       could load its bank from cleared counters, and ``stream_out`` could
       send one beat with part of its data cleared.
     - high
     - ``reset_sync`` is two plain flops, so each domain enters and leaves
       reset on one edge, which STA times like any other path
       (specification, Resets).
     - ``scripts/async_flop_check.py`` on the RTL in CI and on both final
       netlists, with ``tests/async_flop_fails.sh``; the bench's reset edge
       checks fail on the 1.4 RTL
     - closed
   * - R66
     - Review V1: a ring write frame whose byte 3 is taken at the first or
       second ``ring_clk`` edge after ``ring_rst_n`` falls is executed and
       can cross to the core, which then runs on it until the reset values
       arrive. The interface said only that cut frames are not executed.
     - medium
     - The interface states the outcome (Resets, and Where requests meet).
     - reading of ``doc/interface.rst``; no bench case aims at that window
     - closed in the documents
   * - R67
     - Review V2: the integration notes cited the four-state reset run and
       timing figures of top c4 and the top layout of 1.3, which have the
       old ``reset_sync`` and ``stream_in``.
     - medium
     - The notes cite the release 1.5 runs.
     - clean run of 1.5
     - closed with that run
   * - R68
     - Review V3: the example of the three-cycle rule holds only where the
       256-cycle rule is met, which with spectra back to back is s = 5 to 8
       or s >= 257.
     - low
     - The example names spectrum 300.
     - reading of ``doc/specification.rst``
     - closed
   * - R69
     - Review V4: "``ring_in`` is ignored until two ``ring_clk`` cycles
       after the release" and the fifth edge for ``ring_out_data`` are one
       edge short when ``reset_sync`` resolves late.
     - low
     - The interface gives the third edge after the release (the fourth
       when late), and the sixth edge in the late case.
     - reading of ``doc/interface.rst``
     - closed
   * - R70
     - Review V5: after a ring reset the read-only registers show the
       core's values, not their reset values.
     - low
     - The interface says so.
     - reading of ``doc/interface.rst``
     - closed
   * - R71
     - Review V6: the integration notes described the four-state reset
       scenarios as released as the clocks start, which a synchronizer
       without a clear cannot pass.
     - low
     - The notes describe the two scenarios of ``scripts/reset_xcheck.py``.
     - reading of ``doc/integration.rst``
     - closed
   * - R72
     - Review V7: the bench sweeps the resets over each cycle of a
       configuration transfer, but meets the cycles of a status transfer
       only by chance in the mid-traffic runs.
     - low
     - The reset_core and reset_ring runs sweep each reset at its minimum
       length over 30 start cycles, 0 to 87 ``clk`` cycles from a
       ``ring_clk`` edge in steps of 3, which covers the status handshake
       (about 60 ns) more than once, with status reads across each reset.
     - bench: a copy whose status bank also loads in a core reset fails at
       11 of the 30 start cycles; only 20 of the handshake's 60 ``clk``
       phases are met, and the ring sweep was not seen to fail on a bad
       input
     - closed, with those limits
   * - R73
     - With ``reset_sync`` of two plain flops, the synchronized reset reads
       random on the first two ``clk`` edges of a random start, and the
       assertions that it alone guarded checked random states. Sign-off's
       gate simulation failed from seed 2 and from all ones: at
       ``rfib.sv:265`` in the lane's (top RTL, lane netlist) and at
       ``hist_bank.sv:172`` in the top's (top netlist, lane RTL).
     - high
     - Each module with assertions holds them off until its reset has been
       seen on two edges, in a register that starts at zero and that only
       the assertions read. The lane's part is ``eco/rfib_lane_1_5.patch``,
       which the lane's base flow takes out before the 1.4 patch.
     - sign-off's ``gatesim`` at both levels in t7
     - closed with t7
