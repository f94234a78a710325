Release 1.0 rerun
=================

The release run reached SIGNOFF PASS only after ``make signoff`` had been started three times, first
at 87a99a8 and again after each of the two fixes of the ECO script (run record Release 1.0). No flow
input changed between those commits, so a clean checkout of the release commit should build the same
layout, but that had not been run.

This run repeats the release as one uninterrupted ``make signoff`` from a clean checkout of 88469c5,
at the default settings (``NUM_CORES=8`` for the flow and the ECO, ``SIGNOFF_CORES=6`` for the
sign-off command). It rebuilt the block from synthesis through the two ECO rounds to GDS, ran
``signoff run signoff/trancoso_tmu.toml -j 6 --record`` and then ``make signoff-own``.

Result
------

The sign-off command ended with SIGNOFF PASS. 29 checks passed, and the same five as in the release
run had nothing to judge (frozen, rebuilt, levels, faults and record). Every own check passed, and
in ``make spoiled`` every check failed on its spoiled input as it must. The hand-off views had the
same sizes as in the release run (Trancoso-TMU, Hand-off views). The whole ``make signoff`` took
5 h 18 min, and DRC took 7,134 s of it.

``--record`` left ``signoff.csv`` unchanged, so every figure that it holds came out as in the release
run. A few of its lines:

.. code-block:: text

   trancoso_tmu,setup_slack_ns,0.612626
   trancoso_tmu,hold_slack_ns,0.068236
   trancoso_tmu,power_mw,133.424
   trancoso_tmu,cell_area_um2,1.71579e+06
   trancoso_tmu,wire_length_um,4.55351e+06

The power is 133.4 mW at the typical corner with the testbench's workload activity.

.. list-table:: Release run and rerun
   :header-rows: 1

   * -
     - Release 1.0
     - Rerun
   * - Commits
     - flow 87a99a8, ECO be18e4f, sign-off 0587afa
     - 88469c5
   * - ``make signoff``
     - started three times
     - once, without a break
   * - Sign-off command
     - SIGNOFF PASS, 29 checks passed, 5 with nothing to judge
     - the same
   * - Own checks and spoiled runs
     - all as expected
     - all as expected
   * - Time
     - flow about 64 min, ECO about 40 min, then 2 h 46 min to the end
     - 5 h 18 min in all
   * - DRC
     - 7,483 s
     - 7,134 s
   * - Setup WNS, slow, ``func``
     - +0.613 ns
     - +0.613 ns
   * - Hold WNS, fast
     - +0.068 ns
     - +0.068 ns
   * - Power, typical, workload
     - 133.4 mW
     - 133.4 mW
   * - Standard-cell area
     - 1.716 mm2
     - 1.716 mm2
   * - Routed wire
     - 4.554 m
     - 4.554 m

The run closes the open item of the release record that ``make signoff`` had not run as one command
from a clean checkout. The release's figures now come from one uninterrupted run of the release
commit.

Not checked
-----------

This record compares the two runs by ``signoff.csv``, the verdicts and the view sizes only. Only the
total time and the DRC time are known for the rerun, so the 48 minutes that it took beyond the sum of
the release run's stages (about 4 h 30 min) are not assigned to a stage. ``signoff run --release`` is
not part of ``make signoff`` and was not repeated. The stage-slack and cloned-register reports in
``doc/`` and the excerpts in ``release/`` are still those of the release run's layout.
