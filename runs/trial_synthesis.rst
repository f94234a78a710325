Trial synthesis and PHASE_RANGE
===============================

The first full-size synthesis (ORFS, ABC_AREA, hierarchical, slow corner) was counted per unit with
``make synth-report``. The plan expected about 34,000 cells as placed and 8,500 flops. The RTL came
out far larger.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, R = 3
     - Cells, R = 2
     - Flops
     - Plan
   * - ``tmu_framing``
     - 10,444
     - 10,444
     - 2,778
     - 5,000
   * - ``tmu_phase_engine``
     - 15,888
     - 12,895
     - 1,232 (R = 2)
     - 8,000
   * - ``tmu_template_projection``
     - 13,625
     - 13,727
     - 3,545
     - 4,500
   * - ``tmu_pass_control`` (own logic)
     - 9,001
     - 9,001
     - 2,391
     - 2,000
   * - compare lanes (4)
     - 17,908
     - 17,908
     - 1,312
     - 9,000
   * - update lanes (4)
     - 8,712
     - 8,712
     - 1,000
     - 3,000
   * - ``tmu_score``
     - 4,006
     - 4,006
     - 356
     - 1,500
   * - bus, memory joins, stream, wrappers
     - 3,884
     - 3,876
     - 479
     - 2,000
   * - total
     - 83,468
     - 80,569
     - 13,093 (R = 2)
     - 35,500

The totals include 6,446 tie cells: every IHP flop has a reset pin, and each flop without a reset
gets its own tie after fanout repair. Without ties the R = 2 netlist has 74,123 cells.

Each step of R adds two MACs per axis and their taps. R = 2 saves 2,900 cells and comes nearest the
plan, so ``PHASE_RANGE`` is set to 2. The phase search then covers +/-2 pixels, which the
specification accepts.

The rest of the excess is structural, and R cannot remove it:

- The exact bilinear interpolation, the squarers and the score terms in four compare lanes cost
  about 4,500 cells a lane, against the 2,250 planned. The kit has no full-adder cell, so a 10 x 10
  multiplier alone maps to about 650 cells.
- The two projection sets in framing and the working and committed template projections hold 6,300
  flops with their per-row clock gates and 64-way read multiplexers.
- Holding data for the fixed write slot and the 640-flop edge register add about 1,100 flops in the
  pass controller.

The design is therefore about 2.4 times the planned size. It stays under the limits' ceiling for
synthesis (1.5 x 68,000 logic cells), but the placed count (85,900) is over the 68,000 that the
limits give as twice the plan. This was first listed as open in ``signoff/pending``; the row was
removed once the specification gave the corrected plan (Size section), which the closure pass meets
with 74,170 synthesized cells. Reducing the size would need an
architecture change (projection sets in latch arrays or a small SRAM, one shared score multiplier,
narrower interpolation), which needs its own review.

Gate-level simulation of the synthesized netlist
------------------------------------------------

``signoff run --only gatesim,size`` on the R = 2 netlist (commit f92329c RTL): ``size`` passes with
74,187 logic cells, and every bench run passes on the synthesized netlist from the random and
all-ones starts (12 of 13 items). The thirteenth item, the final netlist, failed because no routed
database exists yet::

    ERROR gatesim      12 of 13 items passed, 123 s
            error final/build: files.odb: there is no file build/flow/results/ihp-sg13g2/trancoso_tmu/base/6_final.odb
