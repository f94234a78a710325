Spoiled runs of the own checks
==============================

Each check of our own must fail on an input spoiled on purpose. ``make spoiled`` runs them all, and
``make signoff-own`` ends with it. The runs below were made on the closure pass's final layout and
its sign-off extraction, with the targets of commit b5931ed (``check-floorplan-spoiled`` ran in the
closure pass itself).

.. list-table::
   :header-rows: 1

   * - Target
     - Spoiled input
     - Result
   * - ``floorplan-plan-spoiled``
     - ``FLOORPLAN_MACRO_PLAN = rows``
     - floorplan stops with FLW-0514
   * - ``scan-shift-spoiled``
     - chain 3 cut at flop 821 (SCD moved, then CLK tied low)
     - SCAN SHIFT FAIL on chain 3 for both
   * - ``xstate-sim-spoiled``
     - ``m_rec_tvalid`` flop with its reset tied off and D from its own Q
     - XSTATE FAIL, naming ``m_rec_tvalid``
   * - ``netlist-latency-spoiled``
     - compare start 113, cell interval 513, template write figure missing
     - LATENCY FAIL on each of the three logs
   * - ``reports-spoiled``
     - stage s17 asked for, no SPEF, a renamed threshold register, a 50 ps spread bar, TopMetal2
       straps 3 um apart, an empty and a missing GDS
     - each fails with its message
   * - ``detours-spoiled``
     - small DEFs with one detouring net and with none, and a database without guides
     - fails, passes and fails as expected
   * - ``views-check-spoiled``
     - a LEF with one pin removed, a model with one arc 50 ps off
     - FAIL lef_pins, FAIL timing at ``s_pix_tdata[0]``

The first run of ``reports-spoiled`` did not see the renamed register: the renamed copy of the
database was newer than the SPEF, so the session stopped on the SPEF's age before it looked for the
register. The copy now keeps the database's time (commit after b5931ed), and the second run failed
on the missing register as it must.

In the release run ``make signoff-own`` ran ``make spoiled`` at 0587afa on the release layout, and
every check, ``check-floorplan-spoiled`` and ``floorplan-plan-spoiled`` included, failed on its
spoiled input as it must.
