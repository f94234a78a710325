Trancoso-TMU floorplan and clocking
===================================

Trancoso-TMU is hardened flat as one level, with its eight SRAMs in three lines across the core. The
pixels enter on the west edge and feed framing and the cell buffers, the template banks face each
other across a band that holds the compare and update lanes, and the results leave on the east edge
at the end of that band. The figures below come from the latest run of the flow on the current RTL,
and the scripts print them again on every run.

Core size
---------

Utilization is the standard-cell area plus the macro area over the core area. We measure it on the
floorplan after every flop has been swapped for its scan twin and after the buffers that synthesis
left have been removed, but before placement adds any buffer. At that point the database holds the
design as it will be placed, ties included. The target is 56% at an aspect of 3:2 (width to height).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after the scan swap
     - 1,396,825 um2 (13,089 of the cells scan flops)
   * - macros
     - 697,384 um2
   * - core area at 56%
     - 3,740,373 um2
   * - core, rounded to whole sites (0.48 um) and rows (3.78 um)
     - 2,370.24 x 1,580.04 um, 55.92%
   * - die, with 10.08 um at the sides and 11.34 um at top and bottom
     - 2,390.40 x 1,602.72 um

These figures come from the floorplan of the RTL at ``PHASE_RANGE`` 2 (run ``R = 2, outline
re-derived`` in the runs table), and the committed outline was derived from them.

The margins between die and core leave room for the pins and are whole sites and rows, so the
cell rows and the routing tracks keep one grid from the die origin. ``make outline`` prints these
figures again from a fresh floorplan, and ``flow/config.mk`` carries the outline as ``DIE_AREA``
and ``CORE_AREA``.

Note that the RTL as measured here is about 2.4 times the planned 34,000 cells and 1.5 times the
planned 8,500 flops, mostly in the pass controller and its lanes, the framing and the template
projections. The outline moves with it until the RTL is frozen. At the planned 0.78 mm2 of cells
the same rule gives the plan's core of about 1,990 x 1,327 um.

Macro lines
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left in the die (um)
   * - ``u_cell_buffer_2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - R0, pins down
     - 10.08, 1409.94
   * - ``u_mean_even_int``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - R0, pins down
     - 1194.24, 1462.86
   * - ``u_mean_even_frac``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - R0, pins down
     - 1977.12, 1462.86
   * - ``u_mean_odd_int``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - MX, pins up
     - 1194.24, 737.10
   * - ``u_mean_odd_frac``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - MX, pins up
     - 1977.12, 737.10
   * - ``u_cell_buffer_0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins up
     - 10.08, 11.34
   * - ``u_cell_buffer_1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins up
     - 426.72, 11.34
   * - ``u_variance``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX, pins up
     - 1711.20, 11.34

Every signal pin of these SRAMs is on the bottom edge of the macro. In R0 the pins face down and in
MX they face up, so a macro on the north edge is R0 and one on the south edge is MX, and the pins
always face the logic. The macros are 4,181 um wide together, more than the north and south edges
(4,741 um) can take once the corners are left for framing and the pins, so they take three lines:

.. code-block:: text

   north  [CB2 R0]                 [mean even int R0]  [mean even frac R0]
                                   |         lane band, 573 um          |
   west   framing                  [mean odd int MX]   [mean odd frac MX]    east
   pixels     phase engine             score, records    ^ variance        results
          [CB0 MX][CB1 MX]    bus, clocks, scan        [variance MX]
   south

The two mean banks face each other across the lane band, so both template rows of an interpolation
come from one side each. The integer and fraction macros of one bank hold the two halves of each
pixel up to 1,123 um apart, and the window alignment in the lanes is a crossbar over that whole
width. The band opens west to the phase engine and the cell buffers and east to the result pins.
The variance sits in the south-east corner and reaches the band through a channel between the two
odd-row macros. The cell buffers stay west, next to framing, which writes them.

The placement script ``flow/macros.tcl`` finds each macro by its instance name (``u_*/u_macro``),
puts it on the site and row grid, and fixes it. A north macro that is rounded to the row grid ends
less than one row below the core edge, which counts as flush.

Lane band
---------

The band is sized so that the lanes sit at about 60% density between the halos. When the band was
set, the eight lane instances (``g_lane[i].u_compare_lane`` and ``g_lane[i].u_update_lane``, inside
``u_pass_control``) were 355,497 um2 after the scan swap. The band runs the width of a bank,
702.83 + 80 + 419.95 = 1,202.78 um, so

.. code-block:: text

   band = 355,497 / (0.60 x 1,202.78) + 2 x 40 = 493 + 80 = 573 um

between the faces of the even and the odd bank. The row grid makes it 573.67 um in the layout. The
band is set again with the outline at RTL freeze. At the plan's 12,500 lane cells (about 0.22 mm2) the same rule
gives about 385 um.

Nothing holds the lanes inside the band yet. In the placement at R = 3 only 35% of the lane area
landed there, and other logic filled the band to 52%. A region over the band with the lanes as its
group stopped the placer's timing repair (RSZ-2008), so the lanes are placed freely for now.

Variance channel
----------------

The variance macro sends its 32-bit read word up and takes a 9-bit address, a 32-bit write word and
its 32-bit mask down, about 110 signals. The channel between the odd integer and fraction macros is
80 um wide. After the 10 um side halos that is 60 um, or 125 tracks on each of Metal2 and Metal4,
so the signals use under half of the vertical tracks. A soft placement blockage keeps global placement out of the
channel, and the legalizer may still put repair buffers there.

Halos
-----

Each macro keeps a hard placement blockage of 40 um in front of its pin edge and of 10 um along
every other edge that faces logic. Edges on the core boundary and edges against another macro
(cell buffers 0 and 1 abut) get none. The SRAMs bring 200 to 400 pins each to their bottom edge on
Metal2, and the 40 um lets those nets spread before they meet placed cells. The sign-off tool's notes
for this kit (``signoff help closing``, ihp-sg13g2 at size) report ten SRAMs failing global routing
with 20 um halos and passing with 40 um. Note that the capture registers of the read data can then
be no closer than 40 um to the pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Span in the die (um)
   * - ``s_pix_*``
     - 35
     - west
     - 242.68 to 1369.94, between cell buffers 0 and 2
   * - ``m_pix_*``
     - 43
     - east
     - 914.07 to 1422.86, beside the lane band
   * - ``m_rec_*``
     - 65
     - east
     - 271.11 to 697.10, between the variance and the odd bank
   * - ``s_cfg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_*``, ``test_mode``
     - 128
     - south
     - 883.36 to 1671.20, between cell buffer 1 and the variance

Each span is the stretch of edge between the macros that touch that edge, less one pin halo at each
end, and ``flow/pins.tcl`` reads it from the placed macros. The pin placer then orders the pins
within their span by the placement. Pins are on Metal2 (south) and Metal3 (west and east).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Use
   * - Metal1
     - 0.44 um rails on every row
     - standard-cell supply
   * - Metal5
     - 2.0 um straps at 20 um pitch, over each SRAM only
     - cross the SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - TopMetal1
     - 2.2 um stripes at 75.6 um pitch, the full height
     - the block's supply pins

The chip feeds the TopMetal1 stripes from TopMetal2 straps across them, so the block puts nothing on
TopMetal2 and has no ring. Signals route on Metal2 to Metal5. ``VDDARRAY!`` joins ``VDD`` with
``VDD!``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Note
   * - ``clk``
     - port ``clk``
     - 8.333 ns
     - core clock
   * - ``cfg_clk``
     - port ``cfg_clk``, generated from ``clk`` divided by 2
     - 16.666 ns
     - divided on the chip with rising edges aligned, so both clocks are timed together

Both clocks carry 0.25 ns of setup and 0.05 ns of hold uncertainty, and cells and nets are derated
by 5% early and late. The chip's divider and its forwarding can put up to 0.15 ns of skew between
the two clock ports, which no tree inside the block can see. Paths between ``clk`` and ``cfg_clk``
therefore carry it on top, as 0.40 ns of setup and 0.20 ns of hold uncertainty. OpenSTA warns that
``cfg_clk`` has no path from ``clk`` (STA-1062), because the divider lies outside the block, and the
generated clock then starts at the port.

Port budgets count from the mean clock arrival at the registers, through ``at_mean_arrival`` of the
sign-off tool's ``sdc.tcl``. Before the tree that is the ideal clock, and once the SDC is read again
with ``::clock_tree_built`` set, it is a reference pin near the mean at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func (in, out)
     - shift (in, out)
     - Driver or load
   * - ``s_pix_*``
     - ``clk``
     - 3.3 ns in
     - 10 ns
     - ``sg13g2_buf_4``
   * - ``m_pix_*``, ``m_rec_*``
     - ``clk``
     - 4.2 ns out
     - 10 ns
     - 40 fF
   * - ``s_cfg_*``
     - ``cfg_clk``
     - 7.5 ns each way
     - 10 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - ``clk``
     - 3.3 ns each way
     - 10 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 3.3 ns in
     - 10 ns
     - ``sg13g2_buf_4``

The resets are asynchronous inputs. Besides their port budget they get a ``set_max_delay`` with
``-ignore_clock_latency`` and no hold check. In ``func`` the bound is one period of the clock they
reset, since there they reach only the synchronizers. In ``shift`` the synchronizers are bypassed and
the resets reach every register, so the bound is the shift period.

.. list-table::
   :header-rows: 1

   * - SDC
     - Use
     - ``test_mode``, ``scan_en``
   * - ``constraints/func.sdc``
     - sign-off, functional mode
     - case 0
   * - ``constraints/shift.sdc``
     - sign-off, scan shift: both clock ports 20 ns in phase
     - case 1
   * - ``constraints/flow.sdc``
     - the implementation flow
     - free

The flow's SDC is the functional one without case analysis on the test inputs, so the flow also
times the shift paths between flops at the functional corners and repairs their hold. The
synchronizer bypass is then also visible, and the reset bound there is the shift period.
``test_mode`` is a false path in the flow, because it is set once for each mode. ``scan_en`` keeps
its 3.3 ns port budget, so that repair builds it a proper buffer tree. Left untimed, it came out as a
chain of more than 60 ``sg13g2_buf_1`` cells (``runs/first_full_pass.rst``).

Clock tree
----------

The ``clk`` tree reaches about 13,000 flops and the SRAMs over a core of 2.4 x 1.6 mm, and about
9,200 of those flops sit behind 311 clock gates. Built by the stock flow, each gate drove a tree of
its own across the die, so gates were clocked up to 2.5 ns before their registers and the tree was
4.7 ns deep (``runs/clock_tree_probe.rst``). We build it in four steps instead.

1. After global placement, ``flow/clock_gate_split.tcl`` copies every gate until each copy drives at
   most 6 registers lying within 80 um (half perimeter), and puts each copy at the centre of its
   registers. A copy shares the enable, test enable and clock of its original, so the function is
   unchanged. A gate's load is then a few short pins, and its output slew stays well inside the
   150 ps that sign-off allows at the typical corner.
2. ``flow/pre_cts.tcl`` takes the SRAM clock pins off ``clk``, and the tree builder gets only the
   two root nets (``-clk_nets``). Below a gate there is then no tree at all. The builder clusters at
   most 8 sinks for each leaf buffer, because Liberty limits fanout to 8, and puts buffers every
   100 um on long branches. It treats the gate clock pins as sinks with their own delay and
   balances them against the free registers.
3. ``flow/post_cts.tcl`` joins each SRAM's clock pins, through one ``sg13g2_buf_8`` at the macro,
   to the branch that brings them closest to 0.4 ns ahead of the registers that capture the
   macro's outputs (``MACRO_CLOCK_LEAD``). It picks the branch, measures the arrival and corrects
   its estimate up to four times.
4. The same script adds ``sg13g2_buf_4`` cells at the ``cfg_clk`` port until that tree's mean
   arrival is within half a buffer of ``clk``'s, so the paths between the two clocks see the same
   latency on both sides.

The SDC is then read again, so that the port budgets follow the mean arrival, and setup and hold
are repaired against the propagated clocks with a hold margin of 0.05 ns. In the first full pass
the 311 gates became 3,856, the registers' clock arrival at the slow corner lay between 2.73 and
3.38 ns (5% to 95%: 2.89 to 3.13 ns), the SRAM clock pins led their capture registers by 0.37 to
0.47 ns and 18 buffers brought ``cfg_clk`` to 3.04 ns against 3.00 ns (``runs/first_full_pass.rst``).

The ECO stage after routing (``flow/eco.tcl``) also gives a buffer to each group of registers on a
clock leaf that spans more than 200 um (``CLOCK_LEAF_SPAN``). Such leaves reach the capture
registers that line an SRAM's pin edge, and one of them, 1,027 um long, gave 206 ps of clock-pin
slew at the typical corner against the 150 ps that sign-off allows.

Scan
----

Every flop is swapped for its scan twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, and the
``dfrbpq`` cells likewise) right after the outline is made. The swap keeps the instance names and
ties ``SCE`` to ``scan_en``. It must come before the power grid, because ``scan_replace`` crashes on
IHP once the grid exists, and we do it by hand in ``flow/scan_swap.tcl``.

Eight chains are stitched after global placement by ``flow/scan_stitch.tcl``. The core is cut into
eight vertical strips of equal flop count, and each chain runs up the west half of its strip and
down the east half, so both ends sit near the scan pins on the south edge. A flop whose only load is
the D pin of another flop on the same tree, such as the first stage of a ``tmu_reset_sync``, is
stitched straight into that flop, so its Q still feeds the next stage and nothing else and no chain
ends on it. The ``cfg_clk`` flops come first in the chain whose strip holds them. Where that chain passes to
the ``clk`` tree it goes through a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) that is
open while the launching ``cfg_clk`` flop's clock is low, which gives the ``clk`` flop half a
period of hold margin. At R = 2 the chains hold 1,636 or 1,637 flops each. They can differ
by more, because a run of flops that feed only each other is never split between chains.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and the placed
database with the settings of ``flow/config.mk``. It holds the design to the following:

- the outline as committed and an aspect of 3:2 within 1%
- utilization after the scan swap within one point of 56%
- eight macros, R0 or MX, fixed, on the grid, inside the core and apart, with their pins away from
  the core edge, each flush with an edge or facing the other bank
- the lane band within one row of its setting and the variance channel at least 80 um
- no cell inside a macro's halo
- every pin on its edge and on Metal2 to Metal5
- supply pins on TopMetal1 only, nothing on TopMetal2, no signal wire above Metal5
- every flop a scan flop, on one of eight chains from ``scan_in[i]`` to ``scan_out[i]`` within 2% of
  each other, with a lockup latch at every step from ``cfg_clk`` to ``clk`` and no chain ending on a
  flop that feeds only its next stage

A check that cannot read its input fails.

Running the flow
----------------

.. code-block:: text

   make synth-report      cells and area per unit, ties counted after fanout repair
   make floorplan         outline, scan swap, macros, pins, power grid
   make outline           outline and band from the floorplan
   make place             global placement, scan stitching, gate splitting, repair, detailed placement
   make check-floorplan   the checks above
   make cts               clock tree, early SRAM clocks, cfg_clk chain, repair
   make route             global and detailed routing, antenna repair, fill
   make finish            final report, netlist, SPEF and GDS of the routed database
   make eco               ECO on the routed database, its final report and GDS
   make signoff           all of the above, the sign-off command and the project's own checks

Runs go to ``build/flow`` with eight threads (``NUM_CORES``), and results repeat only at the same
count. A change to ``flow/config.mk``, a hook script or the flow SDC starts the variant again from
synthesis. The ECO scripts are outside that rule: a change to them reruns the ECO stage alone.
