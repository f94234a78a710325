Macro placement at global route
===============================

The first full pass placed the odd-row mean bank across the middle of the core, facing the even bank
across the lane band. In the routed layout that line was a wall with one gap at its west end and the
80 um variance channel, the lanes spread on both sides of it, and 281 nets still detoured after the
ECO (``make detours``), up to 2.2 mm for a half perimeter of 0.5 mm. We compared two macro plans on
the same netlist and settings, up to global route, and kept the better one.

- ``lines``: the plan of the first full pass (``FLOORPLAN_MACRO_PLAN = lines``).
- ``edges``: both mean banks on the north edge (even fraction, even integer, a gap of about 120 um,
  odd integer, odd fraction, R0, pins down), the three cell buffers in the south-west corner and the
  variance in the south-east corner (MX, pins up). No macro line crosses the core.

Both runs took the RTL of db82d7d (with the indirect read stage) and the flow of 14f6464 without the
calibrated wire parasitics and the 1.92 um gap between side-by-side macros, which came in after this
comparison. They ran side by side at 4 threads each, from synthesis to global route, as the variants
``base`` (lines) and ``edges`` of ``make grt``.

Results
-------

Slacks are at the slow corner in ``func`` with the flow's estimated parasitics, in ns. Detours are
counted on the global-routing guides by ``make detours-grt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lines
     - edges
   * - placement WNS / TNS, ideal clocks
     - -3.01 / -2,843
     - -2.21 / -2,310
   * - setup endpoints to repair after the tree
     - 3,392
     - 3,045
   * - setup WNS after the tree's repair
     - -0.108 (51 endpoints)
     - +0.001
   * - hold buffers after the tree
     - 469
     - 599
   * - global-route wire length
     - 6,609,808 um
     - 6,223,132 um
   * - demand, Metal2 / Metal3 / Metal4 / Metal5
     - 59.8% / 53.3% / 18.3% / 13.9%
     - 59.0% / 53.9% / 15.0% / 10.6%
   * - overflow
     - 0
     - 0
   * - slew, capacitance, fanout misses before the second repair
     - 2 / 0 / 16
     - 0 / 0 / 12
   * - setup WNS / hold WNS after the second repair
     - 0.00 / +0.08
     - +0.02 / +0.08
   * - detouring nets, first repair / after the second
     - 238 / 236 (208,361 um excess)
     - 0 / 0
   * - stage time, tree / global route
     - 637 s / 820 s
     - 585 s / 682 s

The placement WNS of the edges plan comes entirely from the ``scan_en`` port budget, which the tree's
repair then buffers. In the lines plan 110 other endpoints missed as well, from the reset
synchronizers into clock gates and from the pass controller into the registers.

The worst detours of the lines plan are the same kinds as in the first full pass: the memory-access
multiplexers (``u_memory_access/_0067_``, 980 um half perimeter, 2,542 um of guides), the update
lanes' new means to the odd bank (``s10_update_mean``, 400 um for 1,879 um) and a clock leaf
(``clknet_7_76_0_clk_regs``, 465 um for 2,009 um). In the edges plan no net is over twice its half
perimeter by more than 100 um.

The pictures ``placement_lines.png`` and ``placement_edges.png`` show both placements in the colours of
the run table. With the edges plan the lanes and the pass controller sit together in the east half
under the odd bank, framing next to the cell buffers, the template projections under the even bank,
and the phase engine between them.

Decision and review
-------------------

We kept the edges plan. It was then checked against the requirements once more, apart from its
design, on the same two databases, and macros placed edge to edge were found to short each other's
word lines:
the SRAMs' Metal3 word lines and their NWell reach both side edges, so two abutted cell buffers merge
264 word lines across the seam, and 0.05 um between two mean macros breaks the Metal3 and NWell
spacing. Sign-off's DRC and LVS read the SRAMs as black boxes and would not have seen it. The first
full pass had such a seam between cell buffers 0 and 1. Side-by-side macros now keep 1.92 um apart
(four sites, above the 1.80 um NWell spacing), and the floorplan check tests the gap. The findings
and their fixes are in the design review document (Macro placement review).

Not done here: detailed routing of the lines plan with the new settings, and a plan with region
constraints that hold each unit on one side of the lines (the third option considered), since the
edges plan already left no detour at global route.
