Closure pass
============

The block was built again from synthesis with the read stage of the indirect memory read (RTL of
db82d7d), the macro placement with both mean banks on the north edge (run record Macro placement at global route), wire
parasitics fitted to the kit's extraction, slew and capacitance margins, a second repair after the
incremental reroutes of global routing, smaller clock-gate copies, clock leaves split after the
tree, and an ECO in two rounds. The flow is that of 14f6464, run with ``make grt`` and ``make eco``
at ``NUM_CORES=8``; the ECO's second round took the antenna-loop fix of 6fc5982 (see ECO below).
The whole ``signoff run`` (``-j 14 --record``) was started by the recipe of ``make signoff`` on the
finished layout, and the own checks ran with ``make signoff-own`` beside it.

Stages
------

Slacks are the flow's own, at the slow corner in the flow's SDC, in ns. Before routing the
parasitics are estimates with the fitted layer values; from the routed database on they are
extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Slew, cap, fanout misses
     - Other
   * - synthesis
     - 62 s
     -
     -
     -
     - 1_2_yosys 60 s (hierarchical, ABC area script)
   * - floorplan and placement
     - 559 s
     -
     -
     -
     - 4,258 clock-gate copies (at most 5 registers within 60 um)
   * - clock tree and repair
     - 527 s
     - -0.015 (6 endpoints, ``scan_en`` to gate SCE pins)
     - +0.080
     -
     - 409 hold buffers; 25 leaves over 150 um split with 51 buffers; ``cfg_clk`` 13 port buffers,
       2.539 against 2.555 ns; SRAM clocks 0.35 to 0.45 ns ahead of their capture registers
   * - global route, first repair
     - 522 s (both repairs)
     - +0.01
     - +0.08
     - 0, 0, 10
     - overflow 0, 6,248,757 um
   * - global route, second repair
     -
     - 0.00
     - +0.08
     - 0, 0, 0
     - 0 detouring nets (``make detours-grt``)
   * - detailed route
     - 2,051 s
     -
     -
     -
     - 0 violations; antennas 19, then 1, then 0 after two repair rounds; 0 detouring nets
   * - routed, extracted (ECO round 1 in)
     -
     - +0.13
     - +0.03
     - 1 (SRAM pin), 0, 1
     -
   * - ECO round 1
     - about 40 min
     -
     -
     -
     - 7 leaf buffers, 5 buffers for slew and fanout, 36 hold buffers, 95 nets rerouted, 4 diodes
   * - ECO round 2
     - about 15 min
     - -0.76 in, +0.068 out
     - +0.08
     - 8, 0, 1 in; 0 out
     - 3 resized, 21 hold buffers, 67 nets rerouted, no diode

The -0.76 ns at the start of round 2 was on ``scan_en`` to the clock gates' SCE pins, which the
flow's SDC times at the 3.3 ns port budget so that repair builds ``scan_en`` a proper tree: round 1's
fanout repair had put a ``sg13g2_buf_1`` with 0.19 pF on that tree. Sign-off times ``scan_en`` only
in ``shift``, at 10 ns, where it has 5.7 ns to spare.

ECO
---

Two faults showed in round 1. ``repair_antennas`` reports true even when it adds nothing, so the
antenna loop routed three times where one was needed, and the loop reused the variable of the ECO
round, so round 1 wrote its database as ``5_4_eco3.odb`` and the recipe stopped. That file was
renamed to ``5_4_eco1.odb`` by hand, and round 2 and the final steps were run with the commands of
the recipe (the fixed loop of 6fc5982 counts the diodes around each repair). The ECO's slew and
capacitance repair had no margin; 7 SRAM input pins then failed sign-off's slew limit (below), and
the ECO after this run repairs with the flow's 20% margins (later commit, not in this layout).

Sign-off
--------

The whole run ended SIGNOFF FAIL with 26 checks passing. One real miss is left: the slew at 7
SRAM input pins at slow and 4 at typical and fast, in both modes (``electrical``), the write masks
of the even bank and one cell-buffer address, worst ``u_mean_even_frac/u_macro/B_BM[9]`` at 0.706 ns
against the macro's 0.595 ns. The other three failures (``antenna``, ``slack``, ``clocks``) were
open items of the first full pass under which nothing failed any more; the rows are removed.

.. list-table:: Slack in ns, extracted parasitics, 5% OCV
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - slow
     - +0.495 (``u_regs/indirect_write`` to ``u_mean_even_int`` B_BM[30])
     - +0.189
   * - ``func``
     - typical
     - +2.467
     - +0.131
   * - ``func``
     - fast
     - +3.365
     - +0.078 (``s_cfg_wdata[31]`` to ``u_axil_slave/bus_request_data[31]``)
   * - ``shift``
     - slow
     - +5.732
     - +0.189
   * - ``shift``
     - typical
     - +7.401
     - +0.131
   * - ``shift``
     - fast
     - +8.285
     - +0.078

TNS is 0 in every mode and corner. Other figures of the run (``signoff.csv`` holds them with
``--record``):

- electrical: 0 capacitance and 0 fanout misses; slew as above
- clocks: clock-pin slew 129.1 ps at typical against 150 (0 of 13,123 pins over); port-register
  skew 0.215 ns for ``clk`` and 0.086 ns for ``cfg_clk`` at slow against 0.5
- antenna 0 nets; routing 0 violations, 0 opens, 0 shorts, 94,991 signal nets
- DRC pass with the kit's deck (862 rules, 6,675 s; SRAMs as black boxes, density not checked by
  the command); LVS pass, 0 opens, 0 shorts (SRAMs as black boxes)
- IR drop 0.101% VDD and 0.115% VSS at 132.5 mW (typical, workload activity)
- bench 16 of 16, coverage 99.8% and 99.5%, mutants 29 of 30 and 19 of 20, gate-level 24 of 24,
  equivalence and RTL match, structure and crossings pass; goals 512, 112, 15 cycles and the die
  area 3.831 mm2
- 69,802 cells without buffers and ties (74,170 synthesized), standard-cell area 1.694 mm2,
  4.547 m of routed wire

Own checks (``make signoff-own``, all pass): floorplan check 13 of 13 and its spoiled run fails as
it must; ``scan-shift`` 8 chains of 1,640 or 1,641 flops, 3,538 cycles; ``xstate-sim``;
``netlist-latency``; stage slack 0 of 17 stages negative (worst s02 into the capture registers,
+0.773 ns); cloned registers: none; port-register spread at slow 144 ps (``s_pix_*``), 24 ps
(``m_pix_*``), 83 ps (``m_rec_*``), 173 ps (``s_cfg_*``) against 500; no TopMetal2 shape; 0
detouring nets; the views built, and ``views-check`` 29 of 29 items and 56 of 56 slack comparisons
within 5 ps. The reports are in ``closure/``.

Clock tree (``closure/clock_tree.rst``, mode ``func``, extracted):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean insertion
     - 5% to 95%
     - Spread 5-95
     - Skew, max less min
   * - ``clk``, slow
     - 2.458 ns
     - 2.357 to 2.597
     - 240 ps
     - 980 ps
   * - ``clk``, fast
     - 1.034 ns
     - 0.992 to 1.099
     - 107 ps
     - 402 ps
   * - ``cfg_clk``, slow
     - 2.494 ns
     - 2.412 to 2.573
     - 161 ps
     - 173 ps
   * - ``cfg_clk``, fast
     - 1.046 ns
     - 1.015 to 1.074
     - 59 ps
     - 65 ps

Clock cells: 4,569 gates (0.141 mm2) and 2,607 buffers and inverters (0.062 mm2); clock network
power 56 mW at slow with the tool's default activity.

The phase weights, threshold coefficient and update shift are registered once in each lane by the
RTL. On the routed database each such register drives at most 8 loads per bit (up to 37 through
buffers) with at least 2.2 ns of setup slack at slow (``closure/cloned_registers.rst``), so the
per-lane copies are enough and no register was cloned further.

Left open
---------

- The SRAM pin slew above. The ECO repaired to the pins' limits with no margin, so a third ECO round
  with the 20% margins of 218964e was tried on the round-2 database (``ECO_ROUND=3``, not signed
  off, the final layout left as it was). It inserted 3 buffers in 53 nets and rerouted 40, but the
  flow's own extraction afterwards still read ``B_BM[9]`` at 0.71 ns, unchanged through all three
  rounds, and two address pins (``A_ADDR[3]`` of both even macros) rose to 1.35 ns, so margin alone
  is not the fix. Why repair leaves these pins alone (the drivers' distance behind the 40 um pin
  keep-outs is a first suspect) is still to be found. The trial also showed each ECO round adding a
  buffer level in front of the same 7 clock leaves, fixed in the commit after it and not yet run.
- ``make signoff`` was not run as one command from a clean checkout: the flow ran in this checkout
  from synthesis (``make grt``, ``make eco``), round 1 of the ECO was finished by hand as described,
  the sign-off command ran from the recipe of ``make signoff``, and the own checks by
  ``make signoff-own``.
- DRC and LVS read the SRAMs as black boxes, so the 1.92 um seams between them are checked only by
  the floorplan check's gap rule, and density is not checked.
- Region constraints for the lanes (the third floorplan option) were not tried, since the edges
  plan left no detour.
