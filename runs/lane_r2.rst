=======================================================
Lanes r2 and r3: power grid and port pins, no routing
=======================================================

Runs r2 and r3 took the lane of the main run (RTL fa4176e unchanged)
through the fixes that its first sign-off groups called for, with the flow
of commits 85b4103 and 3bb7731. Both stopped in global route, congested
along the bottom of the banks, and run r4 replaced them.

Fixes that went in
------------------

* The ports are all on M4, every fourth track, with pins of the layer's
  minimum width (0.024 um). The main run alternated M4 and M6 with pins
  0.048 um tall, which the deck rejects on M4 (M4.W.3) and where the router
  left Rect Only markers and bends on M6.
* The scan stitcher drives each scan output through a BUFx4 next to its pin,
  since the last flop of each chain met the port directly (port_buffers).
* Slew repair aims 20% under the 320 ps limit (SLEW_MARGIN), and runs again
  after timing repair at global route, because the main run's 156 slew pins
  were on repair-buffer chains added after the first slew repair.
* Hold repair keeps 20 ps instead of 8 ps. The main run ended at +0.7 ps in
  sign-off, and flat timing at the top is expected to read a lane's hold 4 to
  6 ps worse.

Power grid
----------

Sign-off put the main run's IR drop at 2.57% against 1%, at a state macro in
the south-west of the band. The twelve macros draw 71.7 of the lane's
82.6 mW, and an 8.4 um wide state macro sat under one or two M5 straps and
one M7 strap of each rail. Since every candidate grid would otherwise cost a
routed run, ``scripts/ir_estimate.tcl`` rebuilds a grid on a copy of the
routed main lane, feeds each rail only where horizontal straps above would
land on its M7 straps, loads the instance powers of the sign-off power group
and runs OpenROAD's ``analyze_power_grid``. Sheet and via resistances come
from the platform's RC table, and the powers were scaled by 1.43 to the
82.6 mW total. As built, the estimate read 2.12% on VDD and 3.13% on VSS,
where sign-off read 2.57% on both. Its figures therefore serve to rank grids.

.. list-table:: Estimated drop, VDD / VSS, M8 every 20 um per rail unless noted
   :header-rows: 1

   * - grid
     - drop (%)
   * - M5 5.4, M6 5.4, M7 10.8 um (main run), powers unscaled
     - 2.12 / 3.13
   * - M5 2.7, M6 2.7, macro M5 straps every 1.08 um
     - 1.42 / 2.28
   * - as above, M7 5.4 um
     - 0.92 / 1.62
   * - as above, macro halo 1 um instead of 2 um
     - 0.89 / 1.29
   * - as above, M7 2.7 um (run r2)
     - 0.60 / 0.86
   * - run r2, with the top's M8 every 10 um per rail
     - 0.40 / 0.36
   * - core M5 back to 5.4 um, banks' halo 2 um (run r3), M8 every 10 um
     - 0.68 / 0.60
   * - as r3, banks without their own M5 straps (run r4)
     - 0.68 / 0.59

The 1 um halo mattered because with 2 um the core straps stopped short of
the row above the state macros, whose cells then dropped more than the
macros. Wider M6 straps (0.544 um) gained 0.2% and would have taken half of
M6, and they were not used. The top routes no signal above M7, and its M8
straps now repeat every 10 um per rail, placed so that all four lanes land
them at the same heights (design review C4).

Global route
------------

With core M5 straps every 2.7 um, the M5 capacity fell from 725,686 to
616,402 and global route did not converge::

   congestion-5.rpt    3677 congested gcells
   congestion-15.rpt    494
   congestion-25.rpt    274 (270 vertical)

The congested gcells lay in a strip 55 to 65 um up, along the bottom of the
banks, where the bank buses come down the channels into the band. The run
was stopped at the thirtieth extra iteration.

Run r3 put the core M5 straps back at 5.4 um, as in the main run, and gave
the banks their 2 um halo back. It converged no better (1,134 congested
gcells after 10 extra iterations, 310 after 15), and 62 of the gcells had
no vertical capacity at all. They lay inside the lower part of the banks,
where the banks' own M5 straps every 1.08 um took a third of M5, the only
vertical layer over a bank. The IR estimate barely moves without those
straps, since the drop sits at the state macros, and run r4 keeps them only
on the state macros. Nothing was routed, and no sign-off group ran on r2 or
r3.
