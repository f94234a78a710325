Release 1.0
===========

The release run built the block from a clean clone with ``make signoff`` at ``NUM_CORES=8``. The
flow from synthesis to the routed database ran at commit 87a99a8, which first buffered every wire
over 600 um (run record SRAM input pin slew). Its ECO stopped twice on faults of the ECO script,
each found in the run and fixed at its cause (below), and ``make signoff`` then reran the ECO
stage alone at be18e4f and the sign-off at 0587afa. The flow's inputs (configuration, hooks, flow
SDC and RTL) are the same at all three commits, so the stages that ran at 87a99a8 stand for
0587afa, and the layout is what a clean checkout of 0587afa builds.

Stages
------

Slacks are the flow's own, at the slow corner in the flow's SDC, in ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Other
   * - synthesis
     - 66 s
     -
     -
     -
   * - floorplan and placement
     - about 10 min
     -
     -
     - 538 wires over 600 um got 625 buffers at repair
   * - clock tree and repair
     - 523 s
     -
     -
     - 34 leaves over 150 um split with 72 buffers, 461 hold buffers
   * - global route, both repairs
     - 546 s
     - 0.00
     - +0.08
     - 85 more long wires, 90 buffers; 1 slew miss left in the estimates
   * - detailed route
     - 2,048 s
     -
     -
     - 0 violations, 55 diodes
   * - ECO round 1
     - about 20 min
     - +0.20 out
     - +0.06 out
     - 370 nets over the ECO's 1 ns, 52 long wires: 324 buffers, 200 resized, 15 hold buffers,
       1,202 nets rerouted, 19 diodes
   * - ECO round 2
     - about 18 min
     -
     -
     - 24 nets, 21 long wires: 26 buffers, 10 resized, 1 hold buffer, 94 nets rerouted, 9 diodes

ECO
---

The first ECO, with the wire-length cap but no estimate under the extracted parasitics, sized its
new wire buffers at ``sg13g2_buf_1`` and left 49 slew misses after round 1, worst 1.45 ns at an SRAM
address pin. It was stopped in round 2, and the ECO got placement estimates (0a9eaa4). That ECO's
round 2 stopped with EST-0104, and its round 1 had left ``u_cell_buffer_1`` A_WEN at 0.68 ns behind
an ``sg13g2_inv_1`` fed at 1.8 ns. The ECO of be18e4f sets the estimates just before the repair and
holds every net to 1 ns in it. The run record SRAM input pin slew gives the details.

Sign-off
--------

The whole run (``signoff run signoff/trancoso_tmu.toml -j 6 --record``, started by ``make
signoff``) ended with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record
had nothing to judge. It took 2 h 5 min, DRC 7,483 s of it. A run on the same layout at be18e4f had been
stopped after about 15 minutes, once its electrical check had failed only on the pending slew row,
which no longer matched anything. The row was removed (0587afa) and the run started again.

The own checks of ``make signoff-own`` all passed in about 40 minutes: floorplan check 13 of 13,
``scan-shift`` (8 chains of 1,640 or 1,641 flops, 3,538 cycles), ``xstate-sim``,
``netlist-latency``, the reports, ``detours`` (0), the views with ``views-check`` (29 of 29 items,
56 of 56 slacks within 0.7 ps), and ``make spoiled``, where every check failed on its spoiled input.
``make signoff`` took 2 h 46 min from the finished ECO to the end.

``signoff run --release -j 6 --out build/signoff-release`` on the same layout applies the release
bars, under which no open item may stand and the kit's extra DRC rules are left out for a release of
over 10,000 cells (the whole run above included them). It also ended with SIGNOFF PASS, 30 checks
passing, in 22 min.

.. list-table:: Slack in ns, extracted parasitics, 5% OCV
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.613 (``u_score/root_b[17]`` to ``u_score/accumulator_a[38]``)
     - +0.214
   * - ``func``
     - typical
     - +2.483
     - +0.132
   * - ``func``
     - fast
     - +3.365
     - +0.068 (``u_variance/s02_read_data[18]`` to ``u_score/root_b[10]``)
   * - ``shift``
     - slow
     - +5.775
     - +0.214
   * - ``shift``
     - typical
     - +7.450
     - +0.132
   * - ``shift``
     - fast
     - +8.332
     - +0.068

TNS is 0 in every mode and corner. Other figures of the run (``signoff.csv`` holds them with
``--record``):

- electrical: 0 slew, capacitance and fanout misses at every corner in both modes; worst slew at
  slow ``u_mean_odd_int/u_macro/B_BM[16]`` 0.582 ns against 0.595, at typical
  ``u_cell_buffer_2/u_macro/A_DIN[23]`` 0.346 ns against 0.476
- clocks: clock-pin slew 132.4 ps at typical against 150 (0 of 13,123 pins over); port-register
  skew at slow 0.206 ns for ``clk`` and 0.082 ns for ``cfg_clk`` against 0.5
- antenna 0 nets; routing 0 violations, 0 opens, 0 shorts, 96,071 signal nets
- DRC pass with the kit's deck and its extra rules (862 rules; SRAMs as black boxes, density not
  checked by the command); LVS pass, 425,372 instances, 96,563 nets and 273 ports compared, 0 opens,
  0 shorts (SRAMs as black boxes)
- IR drop 0.146% VDD (1.75 mV at ``clkload29``) and 0.124% VSS (1.48 mV) at 133.4 mW (typical,
  workload activity), feed points at the TopMetal2 strap crossings (248 VDD, 256 VSS)
- bench 16 of 16, coverage 99.8% and 99.5%, mutants 29 of 30 and 19 of 20, gate-level 24 of 24,
  equivalence to the synthesized netlist and to the RTL, structure and crossings pass; goals 512,
  112 and 15 cycles and the die area 3.831 mm2
- 74,170 cells synthesized, 69,802 without buffers and ties, 96,237 placed; standard-cell area
  1.716 mm2 (64.4% of the core with the macros); 4.554 m of routed wire, 649,689 vias

Clock tree (``make clock-tree``, mode ``func``, extracted):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean insertion
     - 5% to 95%
     - Spread 5-95
     - Skew, max less min
   * - ``clk``, slow
     - 2.449 ns
     - 2.349 to 2.588
     - 239 ps
     - 890 ps
   * - ``clk``, fast
     - 1.040 ns
     - 0.998 to 1.102
     - 104 ps
     - 371 ps
   * - ``cfg_clk``, slow
     - 2.497 ns
     - 2.415 to 2.567
     - 152 ps
     - 159 ps
   * - ``cfg_clk``, fast
     - 1.047 ns
     - 1.016 to 1.073
     - 57 ps
     - 62 ps

Clock cells: 4,569 gates (0.141 mm2) and 2,617 buffers and inverters (0.062 mm2); clock network
power 56 mW at slow with the tool's default activity.

The phase weights, threshold coefficient and update shift are registered once in each lane by the
RTL. On the routed database no register was cloned further (Trancoso-TMU cloned registers, which
gives each register's fanout and slack), and the stage-slack table of the 16-cycle path
(Trancoso-TMU stage slack) has 0 of 17 stages negative, worst s02 into the capture registers at
+0.725 ns.

Port-register spread at slow (``make port-clocks``): 176 ps (``s_pix_*``), 32 ps (``m_pix_*``),
80 ps (``m_rec_*``), 159 ps (``s_cfg_*``) against 500.

The worst SRAM input pins (``make macro-pins``, slow) are within 2% of the macros' 0.595 ns:
``u_mean_odd_int`` B_BM[16] and ``u_cell_buffer_2`` A_DIN[23] at 0.582 ns, and three more data
pins of the cell buffers at 0.570 to 0.576 ns. Nine pins are still driven from over 600 um away.

Report excerpts in ``release/``: worst paths per mode and corner, clock tree, port clocks, SRAM pins
and detours (0 detouring nets at global route and after routing). The DRC, LVS and IR figures are
above. The stage-slack table and the cloned-register list are in ``doc/`` as generated files.

Left open
---------

- ``make signoff`` did not run as one uninterrupted command. It started from a clean clone at
  87a99a8 and built the routed database; after each ECO fault the clone was brought to the fixing
  commit with ``git pull`` and ``make signoff`` was started again, which reran only the stages whose
  inputs had changed (the ECO at be18e4f, the sign-off at 0587afa). No flow input changed between
  these commits, and runs repeat exactly at a fixed thread count, so a clean checkout of 0587afa
  builds the same layout, but that was not run again here.
- The margin at the worst SRAM pins is thin: 0.582 ns against 0.595 at slow, behind ``sg13g2_buf_2``
  drivers that sit inside the ECO's 20% margin and that its repair did not size up. Why it left
  them is not known.
- DRC and LVS read the SRAMs as black boxes, so the 1.92 um seams between them are checked only by
  the floorplan check's gap rule, and density is not checked by the command.
