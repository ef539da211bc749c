========================================================================
Release 1.5: the shortest restart keeps every increment, one-edge resets
========================================================================

Release 1.5 mends two defects of the top's RTL, and the top is laid out
again. The lane keeps release 1.4's layout (1.3's base layers with the
zero-mode ECO in metal).

* After an alignment error, a tlast that came two cycles after the last
  accepted beat k ended the resynchronization, so beat 0 could reach the
  bank of beat k (the same bank when k mod 4 = 0) three cycles after it.
  ``hist_bank`` holds one increment a frame and dropped one of the two
  (design review R64). ``stream_in`` now counts the cycles since the last
  accepted beat and ignores a resynchronizing tlast that comes less than
  three cycles after it (specification, Beat alignment).
* Both ``reset_sync`` flops had an asynchronous clear, so the synchronized
  resets fell anywhere in the clock period and could reach the flops of
  one module over two edges (R65). ``reset_sync`` is now two plain flops,
  and each domain enters reset on the third edge of its clock after the
  port falls, the fourth when the first flop resolves late (specification,
  Resets). Release timing does not change.

The tests
=========

The reference model (``model/rfib_model.py``), the vector generator and the
bench's own alignment count follow the new beat alignment rule, and a unit
test in ``model/test_rfib_model.py`` takes beat 4, an early tlast and the
four ways on (two end the resynchronization on the third cycle after beat
4). Two older unit tests that sent a tlast two cycles after the last
accepted beat got one idle line each, so that they test what they did
before. Every existing case comes out the same under the new rule
(``make vectors-check``).

The new case ``tests/cases/restart`` (5,202 cycles, played by the align run
after the align case) runs in spectra s >= 256 of an ``EPOCH_LENGTH`` of
512. In four groups, one for each phase of the bank frame, two restarts
each take beats 0 to 4, send tlasts in the three next cycles and go on with
beat 0 in the fourth, the earliest that the rule allows. A whole spectrum
follows, and then the old sequence (tlasts in the two next cycles and beat
0 at once), which must now be ignored with its spectrum. The next epoch's
spectra 0 to 5 refresh lane channels 0 and 4, and the new states show on
beat 0 of spectrum 1 and beat 4 of spectrum 5. The data put each
histogram's median exactly on a bin edge, with every increment that meets
another in its bank in the edge bin, and the generator checks that one
increment fewer changes the output of every such channel.

The bench's reset checks count the edges of each clock after its reset
falls. On edges 1 and 2 every beat due must still come out and the held
outputs must not change, and from edge 3 the valid must be low and the data
zero, so a reset that acts too early or too late fails. The reset_core and
reset_ring runs also sweep each reset at its minimum length over 30 start
cycles (0 to 87 ``clk`` cycles from a ``ring_clk`` edge, in steps of 3),
which covers the status handshake of about 60 ns more than once, with status
reads across each reset (design review R72).

``scripts/async_flop_check.py`` finds every flop with an asynchronous clear
or set in the RTL (Yosys after ``proc``) and in mapped netlists (kit cells
with ``clear`` or ``preset`` in Liberty). CI runs it on the RTL, and ``make
check-reset`` on both final netlists.

.. list-table:: The new tests on the 1.4 RTL and on 1.5
   :header-rows: 1

   * - run
     - result
   * - bench, 1.5 RTL, lane and top
     - pass, 15 and 16 runs
   * - bench with 1.4's ``stream_in.sv`` and ``reset_sync.sv`` in a copy
     - 7 of 12 runs fail. clip, narrow, gaps and align: ``m_axis changed
       ... while m_axis_tvalid was low at clk edge 1 after rst_n fell``;
       reset_core and reset_both: ``m_axis_tvalid low at clk edge 1 after
       rst_n fell, where clip beat 284 (input line 299) was due; specified
       low from edge 3``; reset_ring: ``ring_out_data 00 while
       ring_out_valid is low at ring_clk edge 1 after ring_rst_n fell,
       expected 69``
   * - bench with 1.4's ``stream_in.sv`` alone
     - align fails: ``restart beat 256 (input line 1337): got last 0 user
       1f data 00000000, expected last 0 user 0f data 2c2c2c2c``, the old
       sequence's spectrum taken where it must be ignored
   * - 1.4's ``stream_in.sv`` with the model and the bench's count set back
       to the old rule
     - align stops at ``hist_bank.sv:172 one_increment_held`` (lane 0, bank
       0, 9,244 ns), the collision itself
   * - bench with a ``status_sync`` whose bank also loads in a core reset
       (a copy)
     - reset_core fails at 11 of the 30 start cycles of the status sweep:
       ``register 13 reads 0000 60.1 ns after rst_n fell, expected 0001
       from before the reset``
   * - ``tests/async_flop_fails.sh``
     - the RTL and the final netlists pass; the RTL with 1.4's
       ``reset_sync`` fails (4 flops), and a netlist with one
       ``DFFASRHQNx1`` fails
   * - mutants, lane / top
     - 27 of 30 and 18 of 20 / 30 of 30 and 17 of 20 (bars 26 and 14)
   * - coverage, top
     - 100% of lines (949), 99.05% of branches (417 of 421)

No mutant of the draw lies in the new ``accept_age`` counter, so it is not
mutant-tested. The bench judges only the zero-delay edges, so the fourth
edge of a late synchronizer is not simulated. The status sweep meets 20 of
the handshake's 60 ``clk`` phases, and the ring sweep was not seen to fail
on a bad input.

Runs
====

All runs used 8 threads unless a line says otherwise, on a machine whose
cores are slower than those of earlier releases: the lane's flow to GDS,
which took 60.6 minutes in c6, took 2 hours 9 minutes here.

* **t7**, the record run, in a fresh clone under ``/work`` with an empty
  ``build/`` linked to ``/var/cache``. The lane's base flow, its ECO and its
  hand-off views ran at d62f041 (01:09 to 03:40); nothing that they read
  changes up to the release commit but the lane's assertion guards, which
  the base flow takes out again and which change only the lane's
  synthesized reference (``lane-synth-rtl``). Checked: the base lane's
  final DEF and netlist are 1.3's by their digests (``check-base-lane``),
  and the ECO'd lane's DEF, netlist and GDS are release 1.4's byte for byte
  (DEF 772677680e280d27, netlist b4b1a933d0f73198, GDS 24d2e807469de972,
  ``scripts/compare_runs.py --digest``).
* **t7, first top and first lane sign-off** at 9d30fff. The lane's
  sign-off (``--release``) failed only ``gatesim``, from seed 2 and from
  all ones, at ``rfib.sv:265``, and a gate simulation of the first top's
  synthesized netlist (``--only gatesim``) failed at ``hist_bank.sv:172``
  (R73). The first top was stopped in detailed route once the fix, which
  changes the top's synthesis, was known. Its figures are not used.
* **t7, at dd9c6ea**: ``lane-synth-rtl`` again (26,419 cells against
  26,492 from the 1.4 RTL, the same function), the lane's sign-off with
  ``--release``, the top's flow from synthesis on the ECO'd lane's hand-off
  views, the top's sign-off with ``--record``, ``make views-top`` and
  ``make own-checks``.
* A gate simulation of the guarded top's synthesized netlist, in a scratch
  clone before the top's flow started (``--only gatesim``): 12 of 12 runs
  pass from every start; the final netlist did not exist yet.
* CI (``.ci/run``) in a clean clone of dd9c6ea with an empty HOME.

No clean ``make signoff`` from one commit ran for 1.5. On this machine it
takes about four and a half hours, which did not fit beside t7.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - lane, ``--release``, 6 cores, first try
     - 9d30fff
     - SIGNOFF FAIL, 29 passed, ``gatesim`` failed from seed 2 and all
       ones (R73)
   * - top, ``--only gatesim`` on the first top's synthesized netlist
     - 9d30fff
     - fail at ``hist_bank.sv:172 one_increment_held`` from seed 2, seed 3
       and all ones
   * - lane, ``--release``, 6 cores
     - dd9c6ea
     - SIGNOFF PASS, 30 checks (lock, record and goals applied; frozen 0
       cells added, removed, resized and moved, 15 nets rerouted)
   * - top, ``--record``, 8 cores
     - dd9c6ea
     - SIGNOFF PASS, 29 checks (``record`` not applicable while recording,
       ``frozen`` not applicable), 62 minutes, 58 of them in ``drc``
   * - top, ``--release``
     - 70b760f
     - unfinished: 24 checks passed and none failed when the end of the
       session stopped it, with routing, mutants, drc, levels, goals and
       record still to run

The lane's figures at dd9c6ea equal 1.4's (setup +28.5 ps, hold +12.9 ps,
4,440.3 um2, 83.80 mW) except the synthesized reference, 26,419 cells
against 26,492, which ``record`` found within 2%. The top's sign-off
gives::

    figures: bench_samples_per_cycle=8 bench_latency_cycles=274 synth_cells=11367
      die_area_um2=1.5805e+05 core_area_um2=1.5766e+05 cell_area_um2=1957.1
      wire_length_um=1.5898e+05 power_mw=354.74 period_ns=1 setup_slack_ns=0.089618
      hold_slack_ns=0.011813 timed_endpoints=10043 exceptions=19 excepted_endpoints=2198
    SIGNOFF PASS rfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top of 1.4 and of 1.5
   :header-rows: 1

   * - figure
     - 1.4 (c6, 1.3's layout)
     - 1.5 (t7)
   * - setup, worst path
     - +76.4 ps, ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +89.6 ps, ``u_lane0/scan_out[3]`` to ``scan_out[3]``
   * - hold (FF)
     - +13.0 ps
     - +11.8 ps, ``scan_in[17]`` to ``u_stream_in/lane_data[87]``
   * - cell area, power
     - 1,934.4 um2, 354.73 mW
     - 1,957.1 um2, 354.74 mW
   * - synthesized cells, flops swapped for scan
     - 11,352
     - 11,367, 1,787 swapped and 14 synchronizer flops kept out
   * - hold cells (``scripts/hold_cells_check.py``)
     - 1,839
     - 2,131 (bound 2,156), 842 of them on scan inputs
   * - IR drop
     - 1.086%
     - 1.085%
   * - mutants, coverage
     - 30 of 30 and 17 of 20, 100% and 99.0%
     - 30 of 30 and 17 of 20, 100% (973 lines) and 99.1% (429 of 433
       branches)

The four ``reset_sync`` flops of 1.4 had no scan twin, so 1.4's scan swap
left them out as cells without one. They are now plain flops and are kept
out of the chains by name with the other synchronizer flops.

Own checks
==========

``make -k own-checks`` on t7's layouts at dd9c6ea:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane base against 1.3's digests, mutant 15 proof and its bad copy
     - pass
   * - floorplan on the routed layouts
     - pass: lane 53.4%, channels 12.000 um, 255,289 signal wire shapes of
       the top and none in the keep-out
   * - four-state reset, RTL and netlists
     - pass, 0 unknown control outputs in 2 scenarios of 4,000 core cycles
   * - asynchronous flops and ``tests/async_flop_fails.sh``
     - pass: none in the RTL (1,532 flop cells), the top's netlist (1,838)
       or the lane's (4,270); the RTL with 1.4's ``reset_sync`` and a
       netlist with one ``DFFASRHQNx1`` fail
   * - scan shift
     - pass, 19 chains, 18,507 flops in the re-stitched order
   * - SLVT share
     - 0.0% at both levels
   * - flat timing
     - setup +56.9 ps, hold +11.9 ps
   * - clock tree, SS, TT and FF
     - pass at both levels
   * - hold cells, spare cells
     - pass: lane 3,050 and top 2,131; top spares within 44.8 um (bound 50)
   * - wire capacitance
     - fail: 47.1% of 5,659 lane nets, 40.7% of 2,002 top nets (90%)
   * - stage margins
     - fail: top setup losses 353.7, 75.9 and 130.0 ps at placement, tree
       and global route, global route 130.0 ps from sign-off; the lane's as
       in 1.4

CI at dd9c6ea in a clean clone with an empty HOME: 17 passed, 0 failed, in
39 minutes beside t7's top flow.

Not run or open
===============

* No clean ``make signoff`` from one commit ran for 1.5 (see Runs).
* The top's ``--release`` run did not finish (see Sign-off). The top's
  ``--record`` run at dd9c6ea is its whole sign-off.
* The new resynchronization counter has no mutant in the draw, the bench
  sees only the zero-delay reset edges, and the status sweep meets 20 of
  the handshake's 60 ``clk`` phases.
* The assertion guard is the same seven lines in six modules
  (``duplicates``). A shared module would change the top's synthesis
  again, and was not tried.
* The lane's hand-off manifest names d62f041, at which its views were
  written; the views do not change up to the release commit.
