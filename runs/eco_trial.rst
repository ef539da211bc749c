=========================================================
ECO trial: spare buffers on the banks' reset fan-out (t6)
=========================================================

The metal-only ECO stage takes a routed level and a change file, rewires
named spare cells and routes only the nets that the change touches
(``scripts/eco.sh``, ``flow/common/eco.tcl``). This record covers its trial
on the routed lane of record run t6 (release 1.3, commit 134d55e), whose
spare clusters follow the convention of ``flow/common/spares.tcl``. The
whole ``signoff run`` of the ECO'd lane, check (d), ends in SIGNOFF PASS.

Change file
===========

A change file lists the spares that it uses, the nets that it creates and
the pins that it disconnects and connects, one line each, with the names as
the database and the DEF write them. The start of the trial's file
(``tests/eco/trial_1_3.eco``)::

    spare spare_36_buf0
    spare spare_37_buf1
    net net7946_west
    net net7946_east
    disconnect spare_36_buf0 A
    connect spare_36_buf0 A net7946
    connect spare_36_buf0 Y net7946_west
    disconnect g_bank\[2\].u_bank/_2057_ A
    connect g_bank\[2\].u_bank/_2057_ A net7946_west

A pin must be disconnected before it is connected again, and a spare cell
that is changed must be named by a ``spare`` line. The flow marks every
spare and its cluster's tie net ``spare_NN_low`` don't-touch. The stage
clears both marks for the spares that the file names, makes the edits and
sets them again, so a used spare and its tie net stay don't-touch. Any other
don't-touch net refuses a change. The stage adds, moves, resizes and swaps
no instance, and it fails if the instance count changes.

Stage
=====

The edits are made between ``global_route -start_incremental`` and
``-end_incremental``, and every touched net loses its wires first. The
touched nets are then routed in a scratch copy of the block, in which every
other net is a special net whose wires are special wires and whose pins are
taken off it. A held shape is blocked whole when it touches a 2 um tile
within 5 um of a touched net's guides. The routed wires are copied back
into the ECO'd database, and the flow's own final report and GDS steps
write the DEF, netlist, SPEF and GDS.

Before the checks, the stage runs the detailed router's DRC
(``drt::check_drc_cmd``) over the bounding box of the window on the base
and on the ECO'd block, and ``scripts/eco_drc_check.py`` fails on any
violation that the base does not have. A missing or unparsed report fails,
and so does a missing router report of the scratch route. With
``--no-checks`` the stage exits with status 3 and says that the checks were
not run. Both were seen on the folder of the first change below, with its
router report taken away (``ECO-FAIL the router wrote no violation report``,
exit 1) and with ``--no-checks`` (``ECO NOT CHECKED``, exit 3). Once everything passes, the ECO work folder gets
``results/asap7/rfib_lane/base`` with the ECO'd ``6_final.odb`` and
``6_final.gds`` and the base's ``1_2_yosys.v``, which is what
``signoff run signoff/rfib_lane.toml -D work=FOLDER`` reads.

Router
======

The installed ``detailed_route`` cannot route a few nets of a routed block
on its own. We showed that on the smallest case, one two-pin net of lane c4
(``g_bank\[3\].u_bank/_0463_``) with its wire destroyed and its sink pin
taken off and put back (``tests/eco/router_smallest.tcl``, 8 threads). The
router read the guides of every net and assigned tracks to all of them,
with the same figures as the full route of c4:

.. code-block:: text

    [INFO DRT-0157] Number of guides:     327615
    [INFO DRT-0184] Done with 143759 vertical wires in 8 frboxes and 106622 horizontal wires in 6 frboxes.
        Completing 40% with 76 violations.
    [ERROR DRT-1231] Pin g_bank\[6\].u_bank/active_select\[0\]$_SDFFCE_PP0P_/SE does not have access point

It rips up and reroutes every net, and it stopped on a pin that the change
does not touch, in two runs. That is why the stage routes in a scratch copy.
Three details came up on the way. A database read from disk gives
``global_route -start_incremental`` no routes until its guides are written
and read back. Pins left on the special nets crash the router where it
stores access points (signal 11 in ``dbITerm::setAccessPoint``). With the
other nets removed and their wires as obstructions instead, the router kept
one corner-spacing violation at a pin next to a blocked line end.

The first version blocked a held shape only if its centre lay in the
window, so the router did not see long wires that crossed the window. On
the development base that the first trial used (lane c4 with four clusters
placed into its fill), the ECO'd nets overlapped untouched nets four times
while the router's report was empty. The router's DRC of that base over one
of them shows it against c4:

.. code-block:: text

    FAIL new Short on M4 at (85.2370, 54.1440) to (85.6730, 54.1680): net:g_bank\[1\].u_bank/macro_rdata\[7\] net:net7400
    eco_drc_check: FAIL, 1 new violations in the ECO window (8 in the ECO, 7 in the base)

Every shape that touches the window is now blocked (106,435 shapes for the
trial), and the DRC of the merged block runs inside the stage. The
development base and its trial are no longer used.

Trial
=====

The lane's worst setup class at sign-off of t6 runs from ``rst_n`` to the
``active_valid`` registers of banks 3, 7, 6 and 2 (+28.3 ps, func, SS).
Its last stage is ``wire7947`` (BUFx24) at x = 73 um, whose net ``net7946``
runs 113 um east to the reset gates of banks 1 to 7 (21 pins). The far
gates see 178 ps of slew in the flow's final report, and the net and the
OA211 gate take 137 ps to bank 2 in our STA at SS.

The first change file (``tests/eco/trial_1_3_far.eco``) gave banks 2 and 6
to ``spare_37_buf0`` and banks 3 and 7 to ``spare_39_buf0`` at x = 181 um.
Its checks passed, but it lost 10.6 ps, because the trunk still ran to
x = 181 um and the buffer came on top. The trial's file takes the same pins with ``spare_36_buf0``
(x = 137 um, banks 2 and 6) and ``spare_37_buf1`` (x = 152 um, banks 3 and
7), so that the trunk ends at x = 152 um. The function is unchanged.

The stage touched five nets (``net7946``, the two new nets, and the tie
nets of clusters 36 and 37) and used two spares. The router read 157
guides and reached no violation in two iterations (18, then 0), with 184 um
of wire, in one minute on 8 threads. The whole stage took 9.5 minutes on
the shared machine: 2 for the edits, the route and the merge, 3 for the
final report and GDS, 1 for the DRC and 3 for checks (a) to (c). Both
used spares and both tie nets are don't-touch in the ECO'd
``6_final.odb``, and the tie nets have 20 pins left of 21.

.. list-table:: Slack before and after (ps). OpenSTA on each ``6_final.odb`` with its ``6_final.spef``, func SDC with its 5% OCV, setup at SS and hold at FF
   :header-rows: 1

   * - endpoint
     - t6 base
     - first change
     - trial
   * - bank 3 ``active_valid`` D
     - +28.33
     - +27.60
     - +33.77
   * - bank 7 ``active_valid`` D
     - +29.54
     - +27.56
     - +33.71
   * - bank 6 ``active_valid`` D
     - +30.54
     - +21.00
     - +32.26
   * - bank 2 ``active_valid`` D
     - +31.07
     - +17.77
     - +29.73
   * - lane setup
     - +28.33
     - +17.77
     - +29.73
   * - lane hold (FF)
     - +12.89
     - +12.89
     - +12.89

Our STA of the base gives the figures of t6's sign-off report (setup
+0.028326 ns, hold +0.012894 ns). The flow's final report, which times the
flow SDC at the slow corner, moves the lane's setup from +21.04 to +20.95
ps, with banks 3 and 7 from +21.04 and +22.25 to +24.99 and +24.92 and bank
2 from +23.78 to +20.95. So the trial gains 4 to 5 ps at the far banks and
costs bank 2 about 1.3 to 2.8 ps. A spare BUFx4f cannot shorten the 80 um
trunk that carries most of the delay, and the lane's next setup path (the
load gate enable of ``u_search``, +38.41 ps) is not far behind. Hold is
unchanged, since the buffers only add delay on the reset paths.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - trial
     - seen to fail on
   * - routing DRC of the merged block in the window
       (``scripts/eco_drc_check.py``)
     - pass, 103 markers in both, none new
     - ``net7946`` given a copy of an M3 wire of
       ``g_bank\[4\].u_bank/net6133`` (``tests/eco_drc_fails.sh``), and
       the development base (above)
   * - (a) layers below M1, and each instance's master, place and
       orientation (``scripts/eco_base_check.py``)
     - pass, 91,658 instances and 16 layers
     - ``spare_01_inv1`` moved by one site, ``spare_01_nand1`` swapped to
       its RVT master (``tests/eco_base_fails.sh``)
   * - (b) wires of every net outside the change, special nets, port
       shapes and blockages (``scripts/eco_wire_check.py``)
     - pass, 33,772 nets (33,739 routed), 2 special nets, 96 ports
     - 1 um of M3 added to ``_0000_``, port ``rst_n`` moved by one M4 track
       (``tests/eco_wire_fails.sh``)
   * - (c) ECO'd netlist against the base netlist
       (``scripts/eco_equiv.py``)
     - pass, 24,265 points proved, at least 4,235 needed
     - the trial with spare inverters for its buffers
       (``tests/eco/trial_1_3_wrong.eco``: the D inputs of ``active_valid``,
       ``hold_valid`` and ``maint_return`` in banks 2, 3, 6 and 7 unproven),
       and a proof that matches no point (``tests/eco_equiv_fails.sh``)
   * - (d) ``signoff run signoff/rfib_lane.toml`` of the ECO'd lane, with
       ``--record`` in a clone of a8716b4 outside ``/work``
     - SIGNOFF PASS, 27 checks, setup +29.7 ps, hold +12.9 ps, 4,440.3 um2,
       83.80 mW (lock not applicable outside ``/work``, record written and
       not compared, since the ECO'd figures differ from the base's)
     - not applicable, signoff's own checks

Check (c) no longer builds its reference from the change file. For a
timing ECO like this one the intended netlist is the base's own
``6_final.v``, and for a functional ECO it is the netlist given with
``--intended``, synthesized from the patched RTL. An unproven point fails,
and so does a proof with fewer proved points than the intended netlist has
flip-flops. The memories and clock gates have no Liberty function that
Yosys reads, so their inputs are compared and their outputs are shared
inputs of both netlists.

Commands
========

With ``T6`` the work folder of t6's lane copied to ``/var/cache``, and
``RFIB_KIT`` a copy of t6's kit set-up with this checkout's paths:

.. code-block:: sh

    scripts/eco_trial.sh $T6 /var/cache/rfib-eco2/trial13
    TIMING_RESULTS=$T6/results/asap7/rfib_lane/base TIMING_CORNER=SS \
      openroad -threads 1 -no_init -exit tests/eco/timing.tcl

``scripts/eco_trial.sh`` runs the stage and the four fail tests and ends
with one line, ``eco-trial: N passed, M failed``. The ECO'd work folder for
check (d) is ``/var/cache/rfib-eco2/trial13/lane``.

Open
====

* A sign-off configuration of the ECO's own with a ``[frozen]`` table, so
  that sign-off also compares the base layers. Check (d) ran the lane's own
  configuration.
* The trial's gain is within a few ps. A larger gain on this class needs a
  stronger driver on the trunk, which the spare clusters do not have.
* Check (c) proves registers from matching start states by induction
  (``equiv_induct``, four steps). A correct functional ECO whose proof needs
  a deeper induction will fail it, and power-up states are not compared.
* ``check_drc`` finds 103 spacing, end-of-line and width markers in the
  base inside the window, where the router's own report of t6 is empty and
  t6's sign-off DRC passed. They cancel in the comparison and were not
  traced further.
* The router still passes over the whole die on every iteration, so a
  change whose nets span the lane is slow. The stage has not been run at the
  top, where it sets only the signal layers and leaves a touched clock net
  without the clock layer range.
