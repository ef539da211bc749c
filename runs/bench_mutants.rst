============================
Testbench, mutants, coverage
============================

The first mutant run of the lane caught 25 of 30 drawn mutants (83%, the bar
is 26). The survivors sat where no case reached: counts above 256 in the
upper fields of a word, a refresh that widens the window so that lower bins
rejoin the median's new bin, samples exactly at the clip limits, and a
window lost in one polarization only. We added those cases to the model's
generator (``long`` and ``clip_level_zero``, and sharper clip, zero, narrow,
burst and lost cases) and checks to the bench. The design was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top mutants, all / control
     - 28/30, 17/20
     - 30/30, 17/20
   * - lane mutants, all / control
     - 25/30, 18/20
     - 28/30, 18/20
   * - top coverage, lines / branches
     - 99.57% / 98.31%
     - 100% / 99.03%
   * - lane coverage, lines / branches
     - 99.29% / 98.01%
     - 100% / 98.8%
   * - bench time, twelve runs
     - 15 s
     - 11.5 s

With other draws (``--seed 2`` and ``3``) the lane stays at 28 of 30 and the
top at 27 or 28. Lane seed 3 catches 15 of 20 control mutants, one above the
bar of 14.

Survivors that remain, and why no test catches them:

* count bits that no short run reaches (bit 13 of a cumulative count needs
  8,192 samples in one histogram),
* repeated maintenance reads whose data nothing uses, and interlocks in the
  refresh engine that never bind, since the distance search always ends
  before the window stage asks for it,
* ``config_sync`` reloading its bank more often than needed, which the
  ports cannot show,
* a rotation of two spectrum buffers instead of three, since the readout of
  one spectrum ends a cycle before the next-but-one starts writing.

Uncovered branches left: saturation at 65,535 in ``hist_bank`` and in the
rebinning, reachable only in long runs, one rebinning branch believed
unreachable but not proved, and the ``scan_mode`` arm of ``reset_sync``,
which the functional bench never drives.

Spectrum buffer and idle outputs
================================

The second draw (``--seed 2``) left two survivors in ``spectrum_buffer``.
Mutant 94 holds the write enable of buffer 2 on, so buffer 2 is also written,
at the readout address, while another buffer takes the spectrum. Buffer 2 is
read out while the next spectrum goes to buffer 0, and in those cycles the
mutant turns every read of buffer 2 into a write. Our model of
``fakeram_256x64`` returned the old word in a write cycle, so the readout
still came out right. Nothing in the design may use the read port in a write
cycle, so the model now returns an unknown word after every write, as the
``fakeram_256x128`` model already did. With that the bench catches the
mutant.

Mutant 11 counts the rotation 0, 1, 0 instead of 0, 1, 2, so only two
buffers are used. No test can catch it, because in this RTL the third buffer
never holds a spectrum that is still needed. Beat 255 of spectrum n, written
in cycle t, starts its readout at once, in cycles t+1 to t+256. The next beat
255 needs 256 more accepted beats, so spectrum n+2 writes its first word in
cycle t+257 at the earliest, one cycle after the readout of n has ended.
Gaps and dropped spectra only delay that write, and a core reset restarts
the rotation. The mutant stays a survivor and the design is not changed. A
readout that started later than the last write, for example to wait for the
mean, would need the third buffer.

The interface now specifies what ``m_axis`` and ``ring_out_data`` carry
while their valid is low, and the bench checks it in every cycle of every
run. ``m_axis`` holds the last beat, and ``ring_out_data`` passes the idle
bytes of ``ring_in_data`` through, which the bench now changes in every idle
ring cycle. Both checks failed on a copy of the RTL that zeroes the output
while the valid is low, once for ``stream_out`` and once for ``ring_node``,
with every one of the twelve runs reporting the changed output. The twelve
runs now take 12.2 s together.

.. list-table::
   :header-rows: 1

   * - top mutants, all / control
     - before
     - after
   * - default draw
     - 30/30, 17/20
     - 30/30, 17/20
   * - ``--seed 2``
     - 28/30, 18/20
     - 28/30, 19/20

Survivors of the default draw, before and after: 101 (``hist_search``, an
early read whose data nothing uses), 108 and 109 (``config_sync`` reloading
its bank more often than needed). Survivors of ``--seed 2`` before: 2 (a
lost reset of ``drain_pending`` in ``hist_search``), 11 and 94 (above) and 95
(``hist_search``, ``state == MEDIAN_DONE`` stuck at 0). After: 2, 11 and
95, with 94 caught by the ``align`` run.

Commands, each run on the RTL of commit cfd802d, with the bench before and
after the change::

   signoff run signoff/rfib.toml --only mutants -j 4
   signoff run signoff/rfib.toml --only mutants -j 4 --seed 2

The lane's mutants were not run again.

Lane mutant 15
==============

Mutant 15 of the lane draw inverts ``active_valid`` in ``g_bank[4].u_bank``.
It is equivalent to the true bank, which ``tests/formal/mutant15`` proves
(below). The sign-off mutant check decides it in some runs only. It proved
the mutant harmless before the change of the maintenance buses
(:doc:`rtl_freeze`), and on the new RTL it proved it equivalent in lane r8
and in clean run c2. In both lane runs of c1 and in the lane's release run,
on the same netlist, it stopped without a verdict, as in the first mutant
run on the new RTL::

   No output failed in 7 frames.  Time =     0.14 sec
   Reached limit on the number of timeframes (8).

We have not found why. The lane scores 28 of 30 where the check decides and
27 where it does not, against a bar of 26.

The mutant is not a bank that loses its increments. Yosys reads the register
as a flip-flop whose hold path is a mux fed from its own output, and the
mutant inverts that output for every reader, the mux included. The
flip-flop loads v at the end of phase 0 like the true one. Until the next
load its hold path takes the inverted output, so the stored bit is v in
phases 1 and 3 and not-v in phases 2 and 0, and every reader sees the
inverse. The only reader in the mutated netlist is the macro enable of the
increment write, in phase 2, and it sees v (the assertions that look at the
bit in phases 1 and 3 are not part of the netlist). A core reset clears the
bit and sets ``frame_phase`` to 0 at the same edge, phase 0 does not read
the bit, and the frame counter never stops, so no input sequence reaches a
state in which the phase 2 enable differs. No bench can catch the mutant,
and the bench may not look inside the lane. The design is not changed.

Proof
-----

``tests/formal/mutant15/mutant15.sby`` holds two copies of ``hist_bank``,
the true one and the mutated one, on shared inputs. ``lane_control`` makes
their frame phase, sweep and sweep frame from the shared ``rst_n``, as in
the lane, and every other input is free in every cycle. The macro wrapper
is read as an empty box, and ``expose -evert`` turns its pins into ports of
the bank, so both copies see the same free read data. The bank's own
assertions are removed, since free inputs break the rules that they check.

The mutated copy is made by Yosys from ``rtl/lane/hist_bank.sv`` at run
time. After ``proc`` the flip-flop that drives ``active_valid`` is named
from that wire, and ``mutate -mode inv`` inverts its ``Q`` port, which is
the command that ``mutate -list`` gives for this bit. Each copy starts from
its own unknown state with ``rst_n`` low in the first cycle, and reset is
free after that. From the second edge on, when the registers without reset
have loaded from shared inputs, the miter asserts that the macro enable,
write enable, address, write data and the return word are equal in every
cycle. abc pdr proves it.

The bad task runs ``opt_dff`` on the copy before the same mutation.
``opt_dff`` folds the hold mux into the enable of the flip-flop, so the
inverter then reaches only the phase 2 macro enable. That is the bank that
loses its increments, like the third copy of the bench runs below. It fails
at step 3. Reset is in step 0, the first sweep frame starts in step 1, and
in its phase 2 the true bank enables the macro to clear the even word while
the bad copy does not.

.. list-table:: ``tests/formal/mutant15/run.sh`` with Yosys 0.69 and
   SymbiYosys
   :header-rows: 1

   * - task
     - copy
     - verdict
     - time
   * - ``proof``
     - the mutant as Yosys applies it (output inverted, hold path included)
     - PASS, proved by abc pdr
     - 0.9 to 1.5 s in pdr, 1 to 2 s in all, over five runs
   * - ``bad``
     - enable inverted, hold path as it is
     - FAIL at step 3, ``same_ce``
     - 1 s

::

   mutant15 proof: PASS after 2 s, summary: engine_0 (abc pdr) returned PASS
   Property proved.  Time =     1.23 sec
   PASS mutant15 proof: the mutated bank matches the true bank at every macro pin and return_word
   mutant15 bad: FAIL after 1 s, summary: engine_0 (abc pdr) returned FAIL
   PASS mutant15 bad copy fails as it must: failed assertion mutant15_miter.same_ce at mutant15_miter.sv:107.7-107.46 step 3

The script exits non-zero unless the proof task gives PASS with the
unbounded verdict of pdr and the bad task fails at ``same_ce``. It did so on
two copies of the folder, one whose proof task also got the bad copy (proof
FAIL, exit 1) and one with a bounded engine, whose PASS carries no unbounded
verdict (exit 1). The proof is not part of CI. Command, from the root of the
checkout, with an output folder outside it (a temporary one if it is left
out)::

   tests/formal/mutant15/run.sh /tmp/mutant15

Bench runs
----------

The lane bench also ran on copies of the tree with ``hist_bank`` edited in
bank 4 of every lane (``signoff run signoff/rfib_lane.toml --only bench``).

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - bench
   * - the mutant as Yosys applies it (output inverted, feedback included)
     - PASS, 12 of 12 runs
   * - the same, with an assertion against a copy of the true register in
       every phase 2 cycle
     - PASS, 12 of 12 runs, no difference in any phase 2 cycle
   * - enable of the increment write inverted, the register as it is
     - FAIL, 12 of 12 runs

In the second copy the register's output, as its readers see it, differs
from the true one in two cycles of every frame (34,369 cycles over 17,184
frames in the ``workload`` run), so the mutant is active, but never in
phase 2. The third copy is the bank that loses its increments and writes a
stale word in idle frames. Every run fails on the first beat after the first
refresh, for example::

   BENCH FAIL workload beat 256 (input line 269): got last 0 user 10 data cac9c5c8, expected last 0 user 10 data cbc9c9cb (20 errors)

So the bench already catches a bank that loses its increments, and no case
or check was added for this mutant.

The specification now also says that the lane's ``out_x``, ``out_y`` and
their flags are not defined while ``out_valid`` is low, since the state
macros are read only for a valid beat. The lane is judged at the top's
ports, whose idle values the bench already checks.

.. list-table:: Lane mutants, default draw, on the RTL and bench of commit
   a0d96b5 (the bench did not change, so before and after are one run)
   :header-rows: 1

   * - figure
     - result
   * - all / control
     - 27/30, 18/20
   * - survivors
     - 10, 11 and 15 (all), 106 and 107 (control)
   * - lane bench (``lock``, ``design``, ``bench``)
     - PASS, 12 runs, 8 samples per cycle, latency 274 cycles
   * - top bench (``lock``, ``design``, ``bench``)
     - PASS, 12 runs, 8 samples per cycle, latency 274 cycles

Commands, from the root of the checkout::

   signoff run signoff/rfib_lane.toml --only mutants -j 4
   signoff run signoff/rfib_lane.toml --only lock,design,bench -j 4
   signoff run signoff/rfib.toml --only lock,design,bench -j 4

Not run: coverage, gate-level simulation, other draws of the lane mutants and
the top's mutants, none of which this change touches.
