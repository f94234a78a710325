Trancoso-TMU floorplan and clocking
===================================

Trancoso-TMU is hardened flat as one level, with its eight SRAMs along the north and south edges of
the core and the logic in the open core between them. Both template banks sit on the north edge with
their pins facing down. The cell buffers take the south-west corner next to framing, which writes
them, and the variance takes the south-east corner. The pixels enter on the west edge, the compare
and update lanes sit under the banks, and the results leave on the east edge. The scripts print the
figures below again on every run.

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

Note that the RTL as measured here is about 2.4 times the first estimate of 34,000 cells and 1.5
times the 8,500 flops first estimated, mostly in the pass controller and its lanes, the framing and
the template projections (Trancoso-TMU specification, Size). The outline was fixed with the RTL
freeze. At the first estimate's 0.78 mm2 of cells the same rule would have given a core of about
1,990 x 1,327 um.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left in the die (um)
   * - ``u_mean_even_frac``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - R0, pins down
     - 10.08, 1451.52
   * - ``u_mean_even_int``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - R0, pins down
     - 432.00, 1451.52
   * - ``u_mean_odd_int``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - R0, pins down
     - 1255.20, 1451.52
   * - ``u_mean_odd_frac``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - R0, pins down
     - 1960.32, 1451.52
   * - ``u_cell_buffer_0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins up
     - 10.08, 11.34
   * - ``u_cell_buffer_1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins up
     - 428.64, 11.34
   * - ``u_cell_buffer_2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - MX, pins up
     - 847.20, 11.34
   * - ``u_variance``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX, pins up
     - 1694.40, 11.34

The positions are computed from the placement rules below, with the core's lower left corner at
(10.08, 11.34) in the die, sites of 0.48 um and rows of 3.78 um. They are die coordinates, as the
floorplan step prints them (FLW-0513), so they can be compared with its log directly.

Every signal pin of these SRAMs is on the bottom edge of the macro. In R0 the pins face down and in
MX they face up, so the north macros are R0, the south macros are MX, and the pins always face the
logic. The four mean macros fill the north edge (2,245.56 um of its 2,370.24 um), and the cell
buffers and the variance take 1,935.41 um of the south edge:

.. code-block:: text

   north  [even frac][even int]    gap 120 um    [odd int][odd frac]
                projections        lanes, pass control
   west   framing        phase engine                                 east
   pixels                                                          results
          [CB0][CB1][CB2]   bus, clocks, scan       [variance]
   south

``flow/macros.tcl`` finds each macro by its instance name (``u_*/u_macro``), puts it on the site and
row grid, rounded towards the inside of the core, and fixes it. On the north edge the even fraction
macro takes the west corner with the even integer macro east of it, and the odd fraction macro takes
the east corner with the odd integer macro west of it. What is left of the edge, 120.37 um, lies
between the two integer macros. The north macros end 2.89 um below the core edge, less than one row,
which counts as flush. On the south edge cell buffers 0, 1 and 2 run east from the west corner, and
the variance takes the east corner. That leaves 430.56 um of the south edge open between cell buffer
2 and the variance for the bus, clock and scan pins.

Macros side by side keep at least 1.92 um apart (``FLOORPLAN_MACRO_GAP``, four sites), rounded up to
the site grid. The SRAMs' word lines on Metal3 and their NWell reach both side edges of the macro.
Two abutted cell buffers would merge 264 word lines across the seam and short the word lines of two
slots, and a seam under 1.80 um breaks the kit's NWell spacing (NW.b1). Sign-off DRC and LVS treat
the SRAMs as black boxes and cannot see either, so the floorplan check tests the gap instead. The
gaps come out at 1.97 um in the even bank, 2.29 um in the odd bank and 1.92 um between the cell
buffers.

The floorplan check (``make check-floorplan``) holds the placed macros to these rules:

- ``macro_count``: the eight macros, found by name
- ``macro_placement``: R0 or MX, fixed, on the grid, inside the core, pins away from the core edge,
  each flush with a core edge, and no two side by side closer than ``FLOORPLAN_MACRO_GAP``
- ``macro_lines``: the mean banks flush with the north edge in R0, the cell buffers and the variance
  flush with the south edge in MX
- ``macro_gaps``: more than 60% of the core height open between the two lines of macros
- ``keep_outs``: no cell inside a macro's halo

The check takes the plan from ``flow/config.mk``. ``make check-floorplan-spoiled`` runs it on the same
placement with settings that name the lines plan, a macro gap of 500 um and TopMetal1 as the top
routing layer, and passes only when ``macro_lines``, ``macro_placement`` and ``routing_layers`` fail.

The lines plan of the first full pass stays selectable with ``FLOORPLAN_MACRO_PLAN = lines``, and any
other value stops the floorplan with FLW-0514. That plan puts cell buffer 2 in the north-west corner
and the odd-row bank across the middle of the core, facing the even bank across a 573 um lane band
(``FLOORPLAN_LANE_BAND``), with an 80 um channel for the variance between the odd macros
(``FLOORPLAN_VARIANCE_CHANNEL``). There ``macro_lines`` and ``macro_gaps`` measure the band and the
channel instead. We left it because the odd bank was a wall across the core. In the first full pass
nets ran round its ends, one of them taking 1.8 mm of global-route guides between cells 375 um
apart (run record First full pass). From the same netlist and settings at global route, the lines
plan had 236 detouring nets and the edges plan none, with 5.8% less wire (run record Macro placement
at global route).

Open core
---------

Between the faces of the north macros (y 1,451.52 um) and the top of the variance (y 231.11 um) the
core is open over its whole width, 1,220.41 um high. Every unit is placed there freely, with no
region or soft blockage. In the edges placement of the global-route comparison the lanes and the pass
controller sat together in the east half under the odd bank, framing next to the cell buffers, the
template projections under the even bank and the phase engine between them.

Rows ``y0`` and ``y1`` of a compare come one from each bank, and both banks now face down onto the
same area. The banks span the core's 2,370 um width, so the window alignment in the compare lanes is
a crossbar over that width. For one pixel, template rows T and T+1 come from integer macros
823.20 um apart and fraction macros 1,950.24 um apart (same bit). The macro outputs are captured at
the pins, so these long legs start from registers and not from the macros' late read data.

The variance sends its 32-bit read word up to the lanes and takes a 9-bit address, a 32-bit write
word and its 32-bit mask, about 110 signals. Its pins face the open core directly, so it needs no
channel. The 120 um gap between the integer macros holds no macro pins and is left to the placer.
The side halos narrow it to 100 um. In the edges placement of the comparison, where the gap was
124 um, it held 19 cells.

Halos
-----

Each macro keeps a hard placement blockage of 40 um in front of its pin edge and of 10 um along
every other edge that faces logic. Edges on the core boundary get none. No two macros abut, so a side
halo also lies across the gap to the next macro and onto it, where it does nothing. The SRAMs bring
200 to 400 pins each to their bottom edge on Metal2, and the 40 um lets those nets spread before they
meet placed cells. The sign-off tool's notes for this kit (``signoff help closing``, ihp-sg13g2 at
size) report ten stacked SRAMs failing global routing at a halo of 20 um and passing at 40 um on
a slightly larger core. Note that the capture registers of the read data can then be no closer than
40 um to the pins.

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
     - 242.68 to 1411.52, between cell buffer 0 and the even fraction macro
   * - ``m_pix_*``
     - 43
     - east
     - 881.32 to 1411.52, upper half, below the odd fraction macro
   * - ``m_rec_*``
     - 65
     - east
     - 271.11 to 801.32, lower half, above the variance
   * - ``s_cfg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_*``, ``test_mode``
     - 128
     - south
     - 1303.84 to 1654.40, between cell buffer 2 and the variance

Each span is the stretch of edge between the macros at its ends, less one pin halo at each end, and
the east edge is split at its middle. ``flow/pins.tcl`` reads the spans from the placed macros, and
the floorplan step prints them (FLW-0524). The pin placer then orders the pins within their span by
the placement. Pins are on Metal2 (south) and Metal3 (west and east). The south span is the tightest.
Its 350.56 um hold 365 pin slots at the placer's 0.96 um pitch on Metal2 for 128 pins.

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

Because the budgets count from the mean arrival, a port register clocked some time away from the
mean moves its port's timing by that much against the budget: a late output register leaves the chip
less of its 4.2 ns, and a late input register needs that much more delay in its input path for hold,
since inputs may change right at the mean (minimum input delay 0). Sign-off allows each port register
0.5 ns either side of its clock's mean in ``func`` (0.6 ns in ``shift``), so the bits of one interface
could still spread over 1.0 ns and a bus could have its early and late bits at the two ends of that
window. We hold the spread within each port group and clock to 0.5 ns instead, one side of the window,
so that the chip can time each bus from one latency and the model's arcs of one bus differ by at most
that. ``make port-clocks`` checks the spread at the slow and fast corners in both modes. At global
route of the closure run the spreads at the slow corner were 177 ps (``s_pix_*``), 33 ps
(``m_pix_*``), 112 ps (``m_rec_*``) and 180 ps (``s_cfg_*``), and on its final layout 144, 24, 83
and 173 ps (run record Closure pass).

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
chain of more than 60 ``sg13g2_buf_1`` cells (run record First full pass).

Clock tree
----------

The ``clk`` tree reaches about 13,000 flops and the SRAMs over a core of 2.4 x 1.6 mm, and about
9,200 of those flops sit behind 311 clock gates. Built by the stock flow, each gate drove a tree of
its own across the die, so gates were clocked up to 2.5 ns before their registers and the tree was
4.7 ns deep (run record Clock tree and global route probe). We build it in four steps instead.

1. After global placement, ``flow/clock_gate_split.tcl`` copies every gate until each copy drives at
   most 5 registers lying within 60 um (half perimeter), and puts each copy at the centre of its
   registers. A copy shares the enable, test enable and clock of its original, so the function is
   unchanged. The gate (``sg13g2_slgcp_1``, the kit's only size) then drives a few short pins, and
   its output slew stays inside the 150 ps that sign-off allows at the typical corner; with 6
   registers within 80 um, five copies reached 161 ps in the first full pass. Fewer gates with a
   tree below each cost more area, spread and clock power (run record Clock gates: split copies
   against gated trees).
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
   latency on both sides. It then gives a buffer to each group of registers on a leaf that spans
   more than 150 um (``CLOCK_LEAF_SPAN``), such as the capture registers along an SRAM's pin edge.

The SDC is then read again, so that the port budgets follow the mean arrival, and setup and hold
are repaired against the propagated clocks with a hold margin of 0.08 ns. In the closure pass the
311 gates became 4,569, 25 leaves were split with 51 buffers, the SRAM clock pins led their capture
registers by 0.35 to 0.45 ns and 13 buffers brought ``cfg_clk`` to 2.54 ns against 2.56 ns. On the
final layout the registers' clock arrival at the slow corner had a mean of 2.458 ns and 240 ps from
5% to 95%, and the clock-pin slew at typical reached 129 ps (run record Closure pass).

The ECO stage after routing (``flow/eco.tcl``) splits leaves again where its repairs left them
spread. In the first full pass, without the split after the tree, a 1,027 um leaf along an SRAM's
pin edge gave 206 ps of clock-pin slew at the typical corner.

The steps above build release 1.0's tree (``FLOW_RELEASE=1.0``). Release 1.1 (``FLOW_RELEASE=1.1``) changes
three of them for power. The comparison in step 1 that preferred split copies used the timer's
default activity, which toggles every gated branch in every cycle; with the workload's activity the
buffers below a gate switch only while it is enabled, on about 10% of the cycles (run record Clock
power candidates).

- Step 1 (``CLOCK_GATE_TREE``): a gate whose registers fit one group of 5 within 60 um drives them
  directly, as before; a larger gate is cut into leaves of at most 8 registers within 60 um, each on an
  ``sg13g2_buf_2``, and one gate copy drives at most 8 such leaves. The pixel accept gate
  (``CLOCK_GATE_DIRECT``) keeps split copies, since its enable comes from ``s_pix_tvalid`` through
  the 3.3 ns input budget and cannot give up a leaf's depth in its gating check.
- Step 2 (``CTS_ARGS``): the builder clusters sinks 8 to a leaf within 60 um, gates and SRAM
  clock buffers too, with ``sg13g2_buf_4`` leaves, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` repeaters
  every 200 um and an ``sg13g2_buf_16`` root, instead of ``sg13g2_buf_8`` throughout; the leaves
  that the later steps add are ``sg13g2_buf_4`` too (``CLOCK_LEAF_BUFFER``).
- The ECO sizes up a clock leaf buffer whose clock pins see more than 0.21 ns at slow, about 135 ps
  at typical (``ECO_CLOCK_PIN_SLEW``).

In release 1.1's release run the 311 gates became 1,316 copies: 292 drive trees, in 1,242 copies
over 4,388 leaf buffers, the accept gate has 56 copies and 18 gates needed none. The clock network
drew 23.1 mW against 52.3 mW, the registers' clock arrival at slow had a mean of 2.412 ns and 410 ps
from 5% to 95%, and the clock-pin slew at typical reached 122.5 ps (run record Release 1.1). The
spread grew because the registers below a gate come one leaf buffer after the gate's clock pin,
which is the only sink of that branch that the builder sees.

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
period of hold margin. The chains held 1,636 or 1,637 flops each in the first full pass and 1,640
or 1,641 in the closure pass. They can differ by more, because a run of flops that feed only each
other is never split between chains.

Repair and the ECO
------------------

Repair works to 20% below the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``),
because the estimates before routing take the average wire. The long bus nets from the logic to the
SRAM pins run side by side on Metal5 in the pin channels, and a net with a neighbour on each side for
its whole length has up to 2.8 times the capacitance of one without. No wire is therefore left
longer than 600 um on one buffer (``MAX_WIRE_LENGTH_UM``): at that length even a fully coupled wire
from ``sg13g2_buf_4`` stays near 0.3 ns at slow, against the SRAM pins' 0.595 ns. The cap applies
at placement, in the second repair after global routing and in the ECO. In release 1.0's release run it
added 625 buffers on 538 long wires at placement and 90 more after global routing (run record
Release 1.0).

Release 1.2 (``FLOW_RELEASE=1.2``) times the block at the 133 MHz grade from synthesis on and
changes the tree in three ways. Release 1.1's spread came from the gates: a gate copy's registers
arrive after its clock pin by the gate's delay and that of its leaf buffers, 0.21 ns with none and
0.70 ns with eight at slow, while the gates' clock pins arrive within about 0.1 ns of each other
(run record Release 1.2 development runs).

- Step 1: a gate copy drives at most four leaf buffers (``CLOCK_GATE_TREE_FANOUT``), which bounds its
  delay and adds about 175 copies.
- Step 3: each SRAM gets a lead of its own (``MACRO_CLOCK_LEADS``): 0.85 ns for the variance, whose
  read path limits the grade, 0.7 ns for the cell buffers and 0.4 ns for the mean banks, whose input
  setup binds as much as their reads.
- A new step after the tree (``CLOCK_BALANCE``, ``balance_gated_registers`` in
  ``flow/clock_tree_tools.tcl``) compares the mean arrival of each gate's registers with that of the
  free registers. A gate that is early by more than 60 ps gets one ``sg13g2_buf_1`` in front of its
  clock pin, or two beyond 0.18 ns, and a late one moves to the net above its leaf buffer where
  that brings it closer and the net has fewer than eight loads. The ECO's first round does it once
  more on the extracted parasitics (``ECO_CLOCK_BALANCE``), since routing delays the gated registers
  more than the free ones.

The ECO (``flow/eco.tcl``) runs two rounds on the routed database. Each reads the extracted
parasitics of the round before, splits clock leaves that spread again, repairs slew, capacitance,
setup and hold, legalizes only new and resized cells, and reroutes only the nets whose pins changed.
Two settings there are unusual. The repair runs on placement estimates with the extracted
parasitics read over them, so that the extracted values hold for every net it leaves alone and a net
that it changes is estimated rather than taken without wire. It also holds every net to 1 ns,
because a slow input carries through a small driver: an ``sg13g2_inv_1`` fed at 1.8 ns drove an
SRAM write enable 60 um away at 0.68 ns, while every net on the way met the cells' own 2.51 ns.
The run record SRAM input pin slew gives the cases.

After the rounds, the ECO extracts the routed wires once more and lists every net whose resistor
network leaves some of its pins apart (``flow/split_nets.py``). Detailed routing reported no such
open, but with the repaired bus RTL one net of ``u_template_projection`` came out split, and sign-off's
parasitics check found it. The listed nets lose their wires and are routed again with every other
wire kept (``flow/eco_opens.tcl``, ``ECO_OPENS=1``), and the stage fails if an extraction after it
still finds one.

Release 1.1 adds three steps and one setting. Setup is repaired to 0.7 ns of margin at every stage
(``SETUP_SLACK_MARGIN``, ``ECO_SETUP_MARGIN``). The ECO sizes up the driver of each SRAM input pin
whose extracted slew at slow is over 0.45 ns (``ECO_MACRO_PIN_SLEW``): the repair judges slew at a
driver's output, while a long coupled wire makes it worse at the far SRAM pin, which is why release
1.0 left ``sg13g2_buf_2`` drivers at 0.582 ns against 0.595 ns. It also puts a buffer next to each
SRAM output whose net carries over 51 fF at slow (``ECO_MACRO_OUTPUT_CAP``, 80% of the pins' 64 fF),
because the repair does not buffer a net that a macro drives. In release 1.1's release run the first
round sized up 15 drivers and buffered 4 outputs, and the worst SRAM input pin came to 0.436 ns.

Release 1.2 repairs setup to 0.3 ns of margin at 7.5 ns, so the repair aims at 7.2 ns against 7.63
ns in release 1.1 (0.7 ns at 8.333 ns). Its ECO also gives every hold path from an input port that
has less than 0.15 ns at fast a ``sg13g2_dlygate4sd1_1`` at its endpoint, where the endpoint has at
least 1 ns of setup slack (``ECO_INPUT_HOLD_MARGIN``). The port budgets count from a register clock
pin near the mean arrival, which each timing session picks from its own parasitics, and in a trial
the ECO's pick arrived 60 ps after sign-off's at fast, so an input path that the ECO held at +0.12
ns signed off at +0.062 ns.

Antenna diodes
~~~~~~~~~~~~~~

The SRAM views give each input its gate area (0.20 um2 on Metal2 for an address pin) and the area
of the macro's own wire behind it, but the router's antenna check does not add that wire to the
net's cumulative ratio, and it counts a driver as protection at every metal once any metal joins
it. A net that reaches its driver only through Metal4 can therefore leave an SRAM gate on a long
Metal3 stub that the kit's cumulative limit of 200 does not allow. The SRAM's own wire alone takes up
to about 40% of that limit.

Release 1.4 (``FLOW_RELEASE=1.4``, the default) places an ``sg13g2_antennanp`` in front of every SRAM input, 2 um
outside the pin halo, and one beside every gate that an SRAM output drives, before global routing
(``flow/macro_diodes.tcl``). The diodes are on the nets whatever route the router takes, so the
repair does not have to find each case. Repair can put a buffer between a pin and its diode, so the
step runs again at the end of the repair after global routing and in each ECO round, and then adds
a diode only where a net has none within 82 um of an input pin or 25 um of a gate. That is 1,756 diodes at the inputs, the tied BIST pins among them, and 224 at
the gates, about 11,000 um2.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and the placed
database with the settings of ``flow/config.mk``. It holds the design to the following:

- the outline as committed and an aspect of 3:2 within 1%
- utilization after the scan swap within one point of 56%
- eight macros, R0 or MX, fixed, on the grid, inside the core and at least the macro gap apart, with
  their pins away from the core edge, each flush with an edge
- the mean banks on the north edge and the cell buffers and variance on the south edge, with the core
  open between them (the lane band and variance channel in the lines plan)
- no cell inside a macro's halo
- every pin on its edge and on Metal2 to Metal5
- supply pins on TopMetal1 only, nothing on TopMetal2, no signal wire above Metal5
- every cell and macro supply pin connected
- every flop a scan flop, on one of eight chains from ``scan_in[i]`` to ``scan_out[i]`` within 2% of
  each other, with a lockup latch at every step from ``cfg_clk`` to ``clk`` and no chain ending on a
  flop that feeds only its next stage

A check that cannot read its input fails.

``make antenna-check`` runs the kit's antenna deck on the final GDS, in a copy made at run time that
counts a diode or driver only from the metal that joins it and never relaxes the ratio for one. It
reads the gates and wires inside the SRAMs, which sign-off's antenna check does not see, and fails
on any gate whose cumulative metal ratio is over 220, the bar that this stricter count is held
to against the rule's 200, and on any marker of another antenna rule. ``make macro-diodes`` fails when an
SRAM input or a gate driven by an SRAM output has no diode on its net. ``make antenna-check-spoiled``
runs the deck on four generated gates of 0.2 um2 and must see the two unprotected ones fail, one of
them behind a diode that only Metal2 joins, which the kit's deck passes. ``make
macro-diodes-spoiled`` runs the diode check on the placed database, before the diodes, where every
pin must be reported.

Running the flow
----------------

.. code-block:: text

   make synth-report      cells and area per unit, ties counted after fanout repair
   make floorplan         outline, scan swap, macros, pins, power grid
   make outline           outline from the floorplan (and the lane band of the lines plan)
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
