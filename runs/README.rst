Trancoso-TMU runs
=================

One line for each run that decided something. Slacks are at the slow corner (1.08 V, 125 C) in
``func`` unless marked, in ns. Before the clock tree the clocks are ideal and hold is shown only for
reference. Area is standard-cell area in mm2 (macros add 0.697 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - trial synthesis, R = 3
     - d47913a
     - detailed placement
     - +0.561
     - 0
     - -0.384
     - 0 (global route probe)
     - not run
     - 91,354 placed
     - 1.454 (after scan swap)
   * - R = 2, first outline
     - 18fe9d2 with R = 2
     - detailed placement
     - +0.546
     - 0
     - -0.342
     - not run
     - not run
     - 85,935 placed
     - 1.472 placed
   * - R = 2, outline re-derived
     - f92329c
     - detailed placement
     - +0.658
     - 0
     - -0.275
     - not run
     - not run
     - 85,900 placed
     - 1.472 placed
   * - clock tree and global route probe
     - f92329c placement, before the supply hook
     - global route
     - -0.097
     - -0.146
     - -0.049
     - 0
     - not run
     - 93,665
     - 1.62 (64.4% utilization)
   * - first full pass, own clock tree, sign-off run
     - 6bb7ab4
     - GDS, whole sign-off run
     - -2.863 (sign-off, max RC)
     - -85.67
     - -0.163 (fast)
     - 0
     - 0 (sign-off deck)
     - 94,374
     - 1.666 (63.1% utilization)
   * - ECO on the routed database, partial sign-off (no DRC)
     - a666a21 with the ECO of baabd00
     - GDS, sign-off without DRC
     - -1.260 (sign-off, max RC)
     - -2.857
     - -0.006 (fast)
     - 0
     - not run (antenna: 1 net)
     - 94,675
     - 1.673
   * - macro placement compared, lines plan
     - 14f6464 without the fitted parasitics and macro gap
     - global route
     - 0.00 (flow estimate)
     - 0
     - +0.08
     - 0
     - not run (236 detouring nets)
     - not counted
     - 1.71 (64% utilization)
   * - macro placement compared, edges plan
     - same
     - global route
     - +0.02 (flow estimate)
     - 0
     - +0.08
     - 0
     - not run (0 detouring nets)
     - not counted
     - 1.70 (64% utilization)
   * - closure pass, whole sign-off run
     - 14f6464 with the ECO of 6fc5982, RTL db82d7d
     - GDS, whole sign-off run
     - +0.495 (sign-off, max RC)
     - 0
     - +0.078 (fast)
     - 0
     - 0 (sign-off deck)
     - 69,802 without buffers and ties
     - 1.694
   * - ECO trials on the closure layout (SRAM pin slew)
     - 87a99a8 ECO, then sessions with 0a9eaa4's estimates
     - routed, one ECO round
     - not judged
     - not judged
     - not judged
     - 0
     - not run (SRAM pins up to 1.554 ns)
     - not counted
     - not counted
   * - release 1.0, whole sign-off run
     - flow 87a99a8, ECO be18e4f, sign-off 0587afa
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.613 (sign-off, max RC)
     - 0
     - +0.068 (fast)
     - 0
     - 0 (sign-off deck with extra rules)
     - 69,802 without buffers and ties
     - 1.716
   * - release 1.0 rerun, one uninterrupted ``make signoff``
     - 88469c5, clean checkout
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.613 (sign-off, max RC)
     - 0
     - +0.068 (fast)
     - not recorded
     - 0 (sign-off deck with extra rules)
     - 74,170 synthesized
     - 1.716
   * - clock-tree candidate c1, gates 8 to a leaf (124.7 mW)
     - release 1.0 placement, scripts of 7d0eab5
     - clock tree
     - +0.53 (estimate)
     - 0
     - +0.08 (fast)
     - not run
     - not run
     - not counted
     - not counted
   * - clock-tree candidate c2, sg13g2_buf_2 and buf_4 tree (111.3 mW)
     - same
     - clock tree
     - +0.33 (estimate)
     - 0
     - +0.08 (fast)
     - not run
     - not run
     - not counted
     - not counted
   * - clock-tree candidate c3, gate trees (107.4 mW; its repeat c5 the same)
     - same
     - clock tree
     - +0.30 (estimate)
     - 0
     - +0.08 (fast)
     - not run
     - not run
     - not counted
     - not counted
   * - clock-tree candidate c4, gate trees and buf_4 leaves (102.7 mW)
     - same
     - clock tree
     - +0.23 (estimate)
     - 0
     - +0.08 (fast)
     - not run
     - not run
     - not counted
     - not counted
   * - clock-tree candidate c6, c4 with repeaters every 200 um (103.1 mW)
     - same
     - clock tree
     - +0.03 (estimate, accept gate)
     - 0
     - +0.08 (fast)
     - not run
     - not run
     - not counted
     - not counted
   * - release 1.1 first routed run, ``FLOW_RELEASE=1.1`` (103.9 mW)
     - flow 7d0eab5, ECO ad14360, clean clone
     - GDS, whole sign-off run
     - +0.799 (sign-off, max RC)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (sign-off deck with extra rules); SIGNOFF FAIL on one SRAM output pin and the 1.0 record
     - 95,722 placed
     - 1.622
   * - release 1.1, ``make signoff`` from a clean checkout (103.9 mW, clock network 23.1 mW)
     - 4a89266
     - GDS, whole sign-off run, own checks and views
     - +0.797 (sign-off, max RC)
     - 0
     - +0.075 (fast)
     - 0
     - 0 (sign-off deck with extra rules); SIGNOFF PASS
     - 95,723 placed
     - 1.622
   * - release 1.2 first trial, ``FLOW_RELEASE=1.2``, 133 MHz (120 MHz: +1.184)
     - 9b9cd58
     - GDS, sign-off timing at both grades
     - +0.351 (sign-off, max RC)
     - 0
     - +0.062 (fast, below 1.1's +0.068)
     - 0
     - not run
     - not measured
     - not measured
   * - release 1.2 second trial, ECO with input hold delay cells, 133 MHz (105.9 mW at 120 MHz)
     - 488ce8e
     - GDS, every check at 133 MHz but record (DRC in a run of its own); timing, power, IR at 120 MHz
     - +0.352 (sign-off, max RC)
     - 0
     - +0.075 (fast)
     - 0
     - 0 (sign-off deck with extra rules, run of its own); LVS 13 of 13
     - 96,501 placed
     - 1.632
   * - release 1.2 third trial, ECO gate balance, 133 MHz (106.2 mW and +1.189 at 120 MHz)
     - 909d339
     - GDS, sign-off timing, power and IR at both grades, reports
     - +0.356 (sign-off, max RC)
     - 0
     - +0.080 (fast)
     - 0
     - not run
     - not measured
     - not measured
   * - release 1.2, ``make signoff`` from a clean checkout, 133 MHz (120 MHz: +1.189; 106.2 mW at 120 MHz, 118.0 mW at 133 MHz)
     - 15c4185
     - GDS, whole sign-off runs at both grades, own checks and views
     - +0.356 (sign-off, max RC)
     - 0
     - +0.080 (fast)
     - 0
     - 0 (sign-off deck with extra rules, both grades); SIGNOFF PASS at both grades
     - 96,682 placed
     - 1.633
   * - release 1.3 development run, repaired bus RTL, ECO step for split nets, 133 MHz (120 MHz: +1.421; 105.8 mW at 120 MHz, 117.5 mW at 133 MHz)
     - 33f0ae1
     - GDS, whole sign-off runs at both grades, own checks and views
     - +0.588 (sign-off, max RC)
     - 0
     - +0.071 (fast)
     - 0
     - 0 (sign-off deck with extra rules, both grades); SIGNOFF PASS at both grades
     - 96,480 placed
     - 1.631
   * - release 1.3, ``make signoff`` from a clean checkout, 133 MHz (120 MHz: +1.421; 105.8 mW at 120 MHz, 117.5 mW at 133 MHz)
     - a691632
     - GDS, whole sign-off runs at both grades, own checks and views
     - +0.588 (sign-off, max RC)
     - 0
     - +0.071 (fast)
     - 0
     - 0 (sign-off deck with extra rules, both grades); SIGNOFF PASS at both grades
     - 96,480 placed
     - 1.631
   * - release 1.4 development run, diodes at the SRAMs, 133 MHz (120 MHz: +1.354; 105.9 mW at 120 MHz, 117.6 mW at 133 MHz)
     - 2f624c3 and 5b04ff9
     - GDS, 15 sign-off checks without DRC and LVS at both grades, strict antenna count
     - +0.521 (sign-off, max RC)
     - 0
     - +0.081 (fast)
     - 0
     - not run
     - 98,369 placed, 2,056 of them diodes
     - 1.641
   * - release 1.4, ``make signoff`` from a clean checkout, stopped before sign-off's verdict
     - 006e81d
     - GDS, strict antenna count (0 gates over 200), own checks in part; sign-off unfinished
     - not read
     - not read
     - not read
     - 0
     - unfinished
     - not read
     - not read

Records, in the order of the runs: Trial synthesis and PHASE_RANGE (cell count and PHASE_RANGE),
Floorplan and placement (floorplan, placed timing and the supply-connection fault), Clock tree and
global route probe (a first look past placement), First full pass (own clock tree, routing, the
whole sign-off run and the ECO that followed), Macro placement at global route (the two macro plans
at global route), Clock gates: split copies against gated trees, Closure pass (the edges plan to GDS
and its whole sign-off run, with report excerpts in ``closure/``) SRAM input pin slew (the cause
of the closure pass's last miss), Spoiled runs of the own checks, Release 1.0 (the clean-checkout
run that signs the block off, with report excerpts in ``release/``) and Release 1.0 rerun (the same
release as one uninterrupted ``make signoff`` of 88469c5), Power breakdown of release 1.0
(``power_release_1_0.rst``, generated by ``make power-report``), Clock power candidates at the
clock-tree stage, Sizing recovery, Register activity on the free clock, Release 1.1, first
routed run (its picture is ``layout_release_1_1_first_run.png``), Release 1.1 (the clean-checkout
run that signs release 1.1 off, with report excerpts in ``release_1_1/``) and Power breakdown of
release 1.1 (``power_release_1_1.rst``, generated by ``make power-report``), and Release 1.2 development runs
(the 133 MHz grade on release 1.1's layout, the three routed trials of the release 1.2 flow and
release 1.1 rebuilt from it, with report excerpts in ``release_1_2_development/`` and the third
trial's picture in ``release_1_2_development.png``), and Release 1.2 (the clean-checkout run that
signs release 1.2 off at both grades, with report excerpts in ``release_1_2/``) and Power breakdown
of release 1.2 at each grade (``power_release_1_2.rst`` and ``power_release_1_2_133.rst``, generated
by ``scripts/power_breakdown.py``, the generator of ``make power-report``), and Release 1.3
development runs (the new tests on release 1.2's RTL and layout, and the repaired RTL routed and
signed off once, with excerpts in ``release_1_3_development/`` and its picture in
``release_1_3_development.png``), Release 1.3 (the clean-checkout run that signs release 1.3 off at
both grades, with report excerpts in ``release_1_3/``) and Power breakdown of release 1.3 at each
grade (``power_release_1_3.rst`` and ``power_release_1_3_133.rst``, generated by
``scripts/power_breakdown.py``), and Release 1.4 development runs (the diodes at the SRAMs, a layout
with part of sign-off and the strict antenna count, its picture in ``release_1_4_development.png``,
two release runs stopped before sign-off's verdict, and release 1.3 rebuilt for the strict count).
The picture ``layout.png`` shows the routed design of release 1.3, with a legend of the units'
colours under the layout, ``layout_release_1_2.png`` that of release 1.2 and
``layout_release_1_1.png`` that of release 1.1. ``layout_release_1_0.png`` shows that of release 1.0, cells coloured by
unit: framing orange, phase engine red, template projections purple, compare and update lanes blue,
pass control teal, score yellow, bus pink, macros grey.
``placement.png`` shows the earlier placed design, and
``placement_lines.png`` and ``placement_edges.png`` the two plans compared. All are made by
``flow/layout_picture.py``.

RTL freeze: the RTL was frozen at the content of commit f92329c with the first full pass; the read
stage of the indirect memory read (db82d7d) and the repair of the bus resets (b39bdb2) are the
changes since.
