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
which the functional bench never drives. Outputs while their valid is low
(``m_axis_tdata``, ``ring_out_data``) are not specified and not checked.
