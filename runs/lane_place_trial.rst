===================================
Lane placement trial (run1 to run9)
===================================

The first lane runs took the full RTL through synthesis, floorplan and
placement at SS, with scan flops, 5% OCV, 10% on the macros and 30 ps of
uncertainty.

Synthesis counted 26,589 cells, 21% over the plan's 22,000:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``hist_bank`` x8
     - 9,048
     - 9,200
   * - ``hist_search`` (SEARCH_BINS = 8)
     - 8,706
     - 5,500
   * - ``state_store``
     - 643
     - 700
   * - ``binner`` x2
     - 618
     - 600
   * - ``normalizer`` x2
     - 5,569
     - 3,000
   * - control and lane top
     - 2,005
     - 3,000

The refresh engine holds 672 flops of cumulative counts and 512 of new
counts, and each normalizer a 17 x 16 multiplier over two stages. We set
``SEARCH_BINS`` to 4, the allowed value nearest the estimate, which takes
about 700 cells off the engine and keeps the refresh at 214 cycles from
the beat. After the scan swap the cells took 3,781 um2 against 2,900
planned, so at 52% utilization the lane came out 234.6 x 137.2 um.

Run1 placed the bank logic far from its macros and missed by 494 ps. Fences
under each bank pair made global placement diverge (GPL-0305), so the fences
now only guide global placement and are removed before resizing. The placed
lane was then at -244 ps, with the worst paths all of one kind::

   Startpoint: u_control/frame_phase_reg[0]
   Endpoint: g_bank[5].u_bank/u_sram (wd_in[97])
   ... 16 cells, 550 ps of buffer tree on one net

The write-data select of all eight banks came from the one frame counter and
sweep flag, a fanout of 1,024. A timing repair after legalization brought
run9 to -0.4 ps, but that left no margin, and the cause is in the RTL. Each
bank now decodes its select a cycle early into a register of its own (commit
fa4176e).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
   * - run1
     - no fences
     - -494
   * - run7
     - fences kept to the end
     - diverged
   * - run9
     - fences for global placement only
     - -244
   * - run9
     - with repair after legalization
     - -0.4

.. image:: img/lane_place_run9.png
   :width: 600

Not checked in these runs: hold (-4 ps with ideal clocks, left to the clock
tree stage), 23 slew violations (worst -76 ps on a ``we_in`` buffer
legalized 104 um away), IR drop, SLVT share (no SLVT cells are loaded, so
it is 0%).
