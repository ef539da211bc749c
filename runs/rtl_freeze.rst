==========
RTL freeze
==========

The RTL is frozen at commit fa4176e, the last commit that changed
``rtl/``, with the testbench of commit 4f6bf62. The runs of this pass
called for no further RTL change. Both levels were routed from it, the
bench passes on RTL and on the synthesized and final lane netlists
(sign-off groups bench, gatesim, equiv and rtl pass on lane r6 and top r7),
and coverage is 100% of lines and 98.8% of branches in the lane and 100%
and 99.0% at the top.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - figure
     - source
   * - lane die
     - 223.614 x 143.370 um, 32,060 um2
     - ``flow/rfib_lane/outline.tcl`` at 52% of the synthesized core, runs r4 to r6
   * - lane core
     - 222.534 x 142.290 um, 31,664 um2
     - sign-off figure ``core_area_um2``, lane r6
   * - lane utilization
     - 53.0% (4,422 um2 of cells and 12,359 um2 of macros)
     - sign-off figures ``cell_area_um2`` and ``core_area_um2``, lane r6
   * - top die
     - 459.270 x 344.790 um, 158,352 um2, aspect 1.332
     - two lanes and a 12 um channel wide, two lanes, the channel and the
       46 um south band high, rounded up to whole sites and rows (r6)

Later RTL changes need a reason from a report, a review or a failing test.
The one open candidate is a register stage on the lane's read-return bus,
whose global route reads about 100 ps better than extraction (runs
:doc:`lane_r4`). The routed lane meets setup without it.

Maintenance buses registered at the banks
=========================================

The RTL is frozen again at the commit that lands this change, with the
testbench of commit 4f6bf62. The reason is the lane's correlation record
(:doc:`rc_correlation_lane`). Of the 500 worst sign-off endpoints, 122 lose
more than 30 ps after global route, and all of them sit at the end of the
buses that the refresh engine shares with the eight banks: 82 are macro
write-data pins (``g_bank[*].u_bank/u_sram/u_macro/wd_in``) and 40 are the
engine's ``load_word`` registers. Both are fed by buffered broadcast nets of
35 to 45 fF driven by BUFx16f. On ``u_search/load_word[57]`` the three
buffer stages of the ``return_bank`` select took 96, 109 and 184 ps at
global route and 122, 150 and 237 ps after extraction. The banks stand in a
row across the 223 um lane, so these nets cannot be made short by
placement, and the routed lane met setup only after the Vt swap of run r6.

We moved the end of both buses into each bank, so that a bus never reaches
a macro pin and the 128-bit selects are driven from registers of the bank.
The bank already holds the word of a maintenance read in its read register
through phase 3, so that register now serves both directions:

.. list-table::
   :header-rows: 1

   * - phase
     - before
     - after
   * - 1
     - lane register ``return_bank`` notes the bank that is read
     - each bank notes in its own register whether it is read (``maint_return``)
   * - 2
     - read register takes the macro word
     - read register takes the macro word if the bank was read, else the
       maintenance write data (``maint_load``, decoded in phase 1)
   * - 3
     - ``return_bank`` selects one of eight words into ``load_word``, and
       the write data goes from the engine through the bank's write mux to
       ``wd_in``
     - each bank gates its own read register onto the return OR, and the
       macro writes the read register through the modify step, whose field
       select is now cleared after the increment write

The engine sees the same cycles as before, so ``hist_search`` did not
change, and the stream latency stays at 274 cycles. The write-data mux in
front of ``wd_in`` is gone, which also takes one gate off the modify step.
The change relies on the refresh never reading and writing one bank in the
same frame. The schedule gives this, and the new assertion
``maint_read_write_apart`` in ``hist_bank`` checks it in every bench run.

.. list-table:: Before and after (lane, Yosys ``synth`` and ``abc`` on the
   ASAP7 RVT SS cells, no timing, no scan)
   :header-rows: 1

   * - item
     - before
     - after
   * - lane cells
     - 18,222
     - 19,840
   * - lane flip-flops
     - 4,030
     - 4,037
   * - lane cell area
     - 2,688.6 um2
     - 2,768.4 um2
   * - one ``hist_bank`` (cells, flip-flops, area)
     - 881, 163, 114.7 um2
     - 1,256, 164, 137.9 um2

Most of the 80 um2 is the input mux of the 1,024 read-register bits. Before the
change Yosys merged the eight identical ``write_modified`` registers into one,
so the count grows by seven flip-flops. A separate 128-bit register in each
bank would have added 1,024.

The checks below are ``signoff run`` with ``--only design,bench`` and then
``--only mutants,coverage -j 4``, on ``signoff/rfib_lane.toml`` and
``signoff/rfib.toml``, on a copy of commit cfd802d with only the two
changed RTL files put in, so the testbench is that of commit 4f6bf62.

.. list-table:: Checks of the change
   :header-rows: 1

   * - check
     - lane
     - top
   * - design and bench
     - PASS, 12 bench runs
     - PASS, 12 bench runs
   * - worst latency (``FIGURE latency_cycles``)
     - 274 cycles
     - 274 cycles in every run
   * - samples per cycle
     - 8
     - 8.000
   * - coverage, lines and branches
     - 100% and 98.8%
     - 100% and 99.0%
   * - mutants caught, all and control
     - 27 of 30 and 18 of 20
     - 30 of 30 and 17 of 20
   * - ``scripts/reset_xcheck.py`` on the RTL
     - PASS in both scenarios
     -

Coverage is as it was at the freeze, and so are the mutant survivors but
one. Mutant 15 of the lane draw (``g_bank[4].u_bank.active_valid``
inverted) is proved equivalent on commit cfd802d, and on the changed RTL
its proof ends without a verdict, so it counts as a survivor. The mutant
only changes the bit in the phases that do not read it, so no run can
catch it (runs/bench_mutants.rst, "Lane mutant 15"). Every lane mutant run
on the changed RTL gave the same result, and the bars still hold.

The new assertion was seen to fail on a copy of the lane whose request
decode also wrote, in phase 3, the bank read in phase 1. All 12 bench runs
then stop at ``maint_read_write_apart`` in ``g_bank[0]``.

Not run: gate-level simulation, equivalence and any layout of the changed
lane. The slack gain on these paths is therefore not measured yet, and the
frozen outline above still rests on the old cell area.
