=====================
Top placement trial
=====================

The top was placed with the four lanes as hardened blocks, from an abstract
of the placed lane (run1, then run9). The die is computed from the lane
outline, so both channels come out at 12 um and the south band at 46 um.
With the 234.6 um lane the die was 484.7 x 332.4 um, 1.46:1 and not 4:3.

The first abstracts came from the lane floorplan, before repair, and the
lane's ``scan_en`` pin then carried 4.35 pF, which stopped timing-driven
placement::

   [CRITICAL RSZ-2008] buffering pin input151/Y: wire step options empty

Abstracts now come from the placed lane. A pre-CTS lane view reported
1,993 ps of clock latency, and its clock-tree arcs are dropped until the lane
has a tree.

The placed top missed by 198 ps on ``m_axis_tvalid``, which the RTL gated
with the synchronized reset, putting the reset tree on an output port. The
valid is registered and reset synchronously, so the gate was removed (commit
f4151d6). The next path, ``scan_out[16]`` at -85 ps, ends a core chain in
``stream_out``, about 400 um from its pin, and is timed at 1 GHz in
functional mode. The top's chains are to end at the flop nearest their pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - rtl4
     - abstract from the placed lane
     - -184
     - -295
   * - rtl6
     - lane clock arcs dropped
     - -198
     - -283
   * - rtl6, global route
     - no repair
     - -336
     - -716

.. image:: img/top_place_trial.png
   :width: 600

A placement region to pull ``ring_node`` to the north mouth made global
placement diverge (GPL-0307) and was removed. Fast-corner hold and IR drop
were not analysed.
