Trancoso-TMU design review
==========================

The plan was reviewed before any design work, with only the requirements and the plan at hand, by
working concrete cases through it. A second reading of the plan and the requirements added cases
R2-1 to R2-6. Every finding below held for the plan, was fixed in the specification, and has a test
or a run that covers it. Runs are named by their bench plusarg (``+test=NAME``), model checks by
their pytest name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - W = 32, H = 32, vertical phase 2.5 to 3 pixels toward the last row: clamped cell rows re-read
       template row H-1 after the pass has updated it, and at D_w = 16 port A and port B meet on one
       address in one cycle. No D_w of 16 or less avoids it at W = 32.
     - serious
     - Row H-1 of mean and variance is held in an edge register from its first read in the pass. D_w
       is bounded below by W/4 + 1, so interior rows are never re-read after their update.
     - ``phase16``, ``phase32`` (vertical phase +R and -R); the macro models fail a same-address read
       and write
   * - DR-2
     - W = 16, horizontal shift +1: two template words take their last feeding beat in one beat, so
       two writes fall on one port B in one cycle, on every row, for 41 of 97 phase codes at R = 3.
     - serious
     - Writes are scheduled by template word, D = 14 cycles after the read of beat w+1, and the last
       word of a row takes the next row's beat 0. D_w is 14 or 15.
     - ``phase16``, ``phase32`` (horizontal shifts); ``FIGURE template_write_cycles``
   * - DR-3
     - W = 16, horizontal phase -0.5: the first beat of a pass needs two words of one memory in one
       cycle.
     - serious
     - Template and variance words are read in word order and the cell data waits one register, so
       beat b sees words b-1 to b+1.
     - ``phase16``, ``phase32`` (negative horizontal phases)
   * - DR-4
     - A 32 x 64 cell followed by 16 x 32 cells: the next pass is due while the last runs, and a slot
       is overwritten before it is read. A change of W at equal N reads the template at wrong words.
     - serious
     - GEOMETRY is written only while idle (SLVERR otherwise), and a write makes the template invalid,
       so the next cell seeds it.
     - ``geometry``
   * - DR-5
     - After a completed write both toggles are 1. Either reset alone clears one half, and the unequal
       toggles replay or invent a write on release.
     - serious
     - The handshake registers are never cleared asynchronously. The request half is untouched by
       ``cfg_rst_n`` and cleared by ``rst_n`` synchronously while the ``clk`` side is held in reset.
       A transfer pending at ``rst_n`` is answered with SLVERR. Minimum reset lengths cover the
       synchronizers and the clear.
     - ``reset_core``, ``reset_cfg`` (each reset at every cycle of a handoff, at its minimum length)
   * - DR-6
     - A MEM_DATA write changes the mean but not the projections, and ``rst_n`` clears the
       projections but keeps the memory, so later phases use wrong projections.
     - serious
     - Any MEM_DATA write and ``rst_n`` make the template invalid. The seed rebuilds the working
       projections from zero through its own deltas.
     - ``seed`` (MEM_DATA write then enable), ``reset_core``
   * - DR-7
     - Software writes the memory while the engine runs. If the slave waits for idle, the write that
       clears enable can never be sent and the bus hangs.
     - serious
     - A MEM_DATA or GEOMETRY access while not idle completes at once with SLVERR and no effect.
       STATUS shows idle.
     - ``axi``
   * - DR-8
     - Lanes and update need 0.21 mm2, and a 250 um band under the bank holds 0.19 mm2.
     - serious
     - The band is sized from the lanes' area, about 400 um between the macro faces.
     - placement run, band density and congestion map in runs/
   * - DR-9
     - 8,500 scan flops are 0.54 mm2 alone, so 0.60 mm2 of cells cannot hold the rest.
     - serious
     - Area is counted from flops and other cells apart, and utilization is measured on the
       floorplan after scan swap.
     - trial synthesis area report and the outline derived from it, in runs/
   * - DR-10
     - At R = 3 the phase engine and three projection copies, with ties, hold cells and the tree,
       land 3,000 to 5,000 cells over 34,000.
     - serious
     - The snapshot copy is dropped (the phase engine reads the committed copy, which waits for the
       running phase). Ties, hold cells and the tree are budgeted. PHASE_RANGE is set from a counted
       synthesis.
     - trial synthesis cell count per unit, in runs/
   * - DR-11
     - The integer and fraction bits of one pixel lie up to 760 um apart in the two macros of a bank.
     - minor
     - The window alignment is a two-stage crossbar.
     - stage slack table from the placed and routed design
   * - DR-12
     - A start of cell right after a complete cell: advancing slot and set per start of cell destroys
       data that the phase and the pass still read.
     - minor
     - A slot and a set advance only when a cell completes; a malformed cell's slot and set are
       reused.
     - ``framing``
   * - DR-13
     - The cell after a seed has no committed template, so its correlations are 0/0.
     - minor
     - Its phase is 0 with the unphased bit, and it is compared and folded in at phase 0.
     - ``seed``
   * - DR-14
     - The 512x32 two-port gives read data up to 6.86 ns at the slow corner, and input hold reaches
       1.4 ns on the address at large slews.
     - minor
     - Every macro output is captured at the macro's pins, input slews are kept small and the macro
       clocks run about 0.4 ns early.
     - slow and fast corner timing after the clock tree
   * - R2-1
     - A variance seeded at 0 never grows: with k = 4 and noise within 5 LSB the update rounds to 0,
       so every pixel off the mean by 1 LSB is flagged forever.
     - serious
     - A seed writes VAR_SEED (reset value 4) into every variance, and the interface document gives
       guidance for it. With rounding half up and k of 1 or more a non-zero variance never returns to 0.
     - ``seed`` (VAR_SEED 0 and non-zero); ``test_variance_seeded_at_zero_never_grows_below_half_step``
   * - R2-2
     - An asynchronous clear of one handshake half while the other half runs takes a write that
       nobody sent, or captures a mixture of old and cleared bits.
     - serious
     - As DR-5: the handshake registers are cleared only synchronously and only by ``rst_n``, while
       the ``clk`` side is held in reset.
     - ``reset_core``, ``reset_cfg``
   * - R2-3
     - The skew between the ``clk`` and ``cfg_clk`` ports is not budgeted, and the chip's Liberty view
       of the block does not show the paths between the two clocks.
     - serious
     - The SDC adds 0.15 ns of port skew to the uncertainty between the two clocks, and the
       integration notes state it as a limit on the chip's clock tree.
     - sign-off timing in ``func``, both corners
   * - R2-4
     - An error record and a normal record can be due on the record port in one cycle, and a run of
       early starts makes hundreds of error records.
     - serious
     - Normal records go first, error records wait in a queue of four and may overtake earlier cells;
       the sequence number tells them apart. Four entries are proved enough in the specification.
     - ``framing`` (a start of cell on every beat); ``test_error_record_overtakes_earlier_cell``
   * - R2-5
     - With a long gap, the commit rule ("wait until the running phase has ended") lets update k-1
       commit before phase k, against the template-state table.
     - serious
     - Update j commits only after the phase of cell j+1 has ended, however long the gap. Malformed
       cells are not counted.
     - ``gaps``; ``test_phase_uses_projections_after_update_k_minus_2``
   * - R2-6
     - Enable cleared inside a cell leaves the engine waiting for beats that never come, and enable set
       inside a cell has no defined start.
     - serious
     - Clearing enable drops a partial cell at once without a record, and complete cells drain before
       idle. After enable rises, beats are ignored up to the first start of cell.
     - ``gaps`` (disable mid-cell, enable mid-stream); ``test_disable_drops_the_arriving_cell``

The edges plan of the macro placement (below) has no lane band. For DR-8 the lanes now sit in one
open area under both banks, 1,220 um high and the full width of the core, so their area no longer
sets the floorplan. For DR-11 the crossbar now spans the banks' 2,370 um width (Trancoso-TMU
floorplan and clocking, Open core), and the stage slack table still covers it. In the edges
placement of the global-route comparison, the path from the mean capture registers to
``s03_row*_mean`` kept 5.35 ns of setup slack, and on the final layout of the closure pass stage s03
kept 2.437 ns (run record Closure pass, stage slack).

Macro placement review
----------------------

The macro placement was changed after the first full pass, from three lines of SRAMs with the odd
bank across the core to the edges plan of Trancoso-TMU floorplan and clocking (Macros). The new plan
was read once against the requirements, apart from its design. The placements and global routes of
both plans were measured from the runs of the run record Macro placement at global route, and the
seams between macros were checked on the kit's SRAM layout. Every finding below was fixed in the flow
or the documents, and the table gives the reason where part of one was left as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The edges plan as first placed put cell buffers 0, 1 and 2 edge to edge (seams at x 426.72 and
       843.36 um), 0.05 um between the even fraction and integer macros and 0.37 um between the odd
       integer and fraction macros. The SRAMs' word lines run on Metal3 to both side edges (264 a side
       on the 1P_512x32, 197 on the 2P_256x16 and 2P_256x32), and so does NWell. Two abutted cell
       buffers merge 264 word lines across the seam and short the word lines of two slots. At the
       0.05 um seam KLayout finds 197 Metal3 spacing errors (Mn.b, 0.21 um) and 2 NWell errors
       (NW.b, 0.62 um), and at the 0.37 um seam 2 NWell errors. The lines plan of the first full
       pass had the same seam between cell buffers 0 and 1.
     - serious
     - Macros side by side keep at least 1.92 um apart (``FLOORPLAN_MACRO_GAP``, four sites), rounded
       up to the site grid, in both plans. That clears NW.b1 (1.80 um) and Mn.b. The edges plan
       still fits, with 120.37 um between the integer macros, cell buffer 2 ending at 1,263.84 um
       and a south pin span of 350.56 um for 128 pins.
     - ``make check-floorplan`` (``macro_placement`` fails on two macros closer than the gap) and
       ``make check-floorplan-spoiled`` (a 500 um gap must fail). Sign-off DRC and LVS treat the
       SRAMs as black boxes, so the seam itself is checked only by the floorplan check's gap.
   * - FR-2
     - On the edges placement the floorplan check judged the macros by the lines plan and gave
       11 passed, 2 failed (lane band -136.97 um against 573 set, variance channel 0.37 um against
       at least 80), so ``make ci`` could not pass. Its first plan-aware version passed 13 of 13 but
       let two cases through. It read the plan from the settings and not from the database, so a
       variant built with the other plan on the command line was judged by the committed plan. Its
       ``macro_gaps`` measured the open core between the macro lines (1,220.41 um) and not the gaps
       between macros, so the seams of FR-1 passed.
     - minor
     - ``macro_lines`` and ``macro_gaps`` follow ``FLOORPLAN_MACRO_PLAN``, and ``macro_placement``
       tests the gap of FR-1 between every two macros side by side. The plan is still read from the
       settings, because only the committed plan is built for sign-off and variants with the other
       plan are comparison runs. The band that ``make outline`` prints belongs to the lines plan.
     - ``make check-floorplan``, and ``make check-floorplan-spoiled``, which runs the check on the
       same placement with settings that name the lines plan, a 500 um macro gap and TopMetal1 as
       top layer, and expects ``macro_lines``, ``macro_placement`` and ``routing_layers`` to fail
   * - FR-3
     - The macro and pin placement tested for ``edges`` and built the lines plan for any other value,
       so ``FLOORPLAN_MACRO_PLAN=edge`` (a typo) built the lines plan without a message. The setting
       was a ``?=`` default, and the flow restarts on changed files but not on changed values, so
       ``make place FLOORPLAN_MACRO_PLAN=edges`` on an existing lines variant reused its floorplan.
     - minor
     - ``FLOORPLAN_MACRO_PLAN = edges`` is set with a plain ``=``, and the macro placement stops with
       FLW-0514 on any value other than ``edges`` or ``lines``, before any macro or pin is placed. A
       plan given on the command line is still not tracked, so a comparison with the other plan
       must build a variant of its own from synthesis.
     - ``make check-floorplan-spoiled`` (settings that name the other plan fail ``macro_lines``). No
       target runs the floorplan with a wrong plan name, so the FLW-0514 stop has not been seen to
       fail.
   * - FR-4
     - After the change the floorplan document and DR-8 and DR-11 still described the lines plan
       (three lines, the lane band, the variance channel). Under the edges plan as first placed,
       template rows T and T+1 of one pixel come from macros 827.04 um apart (integer, same bit) and
       1,950.24 um apart (fraction), against about 574 um in the lines plan. The macro table was also
       wrong for the lines plan. It was shifted by the core origin, listing ``u_mean_even_frac`` at 1,977.12,
       1,462.86 where it was placed at 1,960.32, 1,451.52, a box that would end at x 2,397.07
       outside the core edge at 2,380.32. Its ``s_pix_*`` span (242.68 to 1,369.94) differed from
       the pin constraint (242.68 to 1,358.60).
     - minor
     - Trancoso-TMU floorplan and clocking was rewritten for the edges plan, with the macro positions
       computed from the placement rules in die coordinates, the pin spans and the macro checks. DR-8
       and DR-11 carry a note below the first table, and this section records the review.
     - The floorplan step prints the macro positions (FLW-0513) and the pin spans (FLW-0524) on every
       run, for comparison with the document.

The same reading found the pin capacity, the capture of the SRAM read data at the macro pins, the
long legs from the banks to the lanes, the power grid over the macros and the spacing between the
four copies on the chip sound. The edges plan was better than the lines plan on every figure that
was measured except the hold buffers after the tree (599 against 469). The closure pass has since
routed the edges plan with no detouring net (run record Closure pass). The lines plan has not been
routed with the settings of the comparison.

Power plan review
-----------------

The plan for release 1.1 cuts the power of the clock network and the registers at the same targets,
outline and pins as release 1.0. It was read once against the requirements before the runs, and the
table gives each case with the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Power judged with release 1.0's activity or at the slow corner. Every candidate renames tree
       buffers, gate copies and hold buffers, and a clock pin without activity is taken to toggle in
       every cycle. A candidate at 30 mW at slow is about 37 mW at typical.
     - serious
     - Each candidate's own netlist, written from its database, runs the workload of the testbench,
       and power is read at the typical corner with that activity. The estimate fails under 95% of
       pins or of clock pins with activity.
     - ``make power-estimate`` (100% of pins in every run of the record Clock power candidates),
       ``make power-estimate-spoiled``
   * - P-2
     - A netlist or RTL change moves the pins within their spans, because pin placement orders them
       by the global placement, and the chip routes between neighbouring copies to them.
     - serious
     - ``FLOW_RELEASE=1.1`` reads release 1.0's pins back as fixed (``PIN_PLACEMENT=fixed``) instead of
       placing them.
     - ``make lef-pins-check`` on the views of the routed design (273 pins with 460 shapes identical
       in release 1.1's release run), ``make lef-pins-check-spoiled``; a placed variant with a changed
       gate setting kept every pin shape
   * - P-3
     - A gate that drives more than 5 registers directly passes neither the 150 ps clock-pin slew
       (``sg13g2_slgcp_1`` reaches it near 35 fF) nor, past 8, the fanout limit, which binds clocks too.
     - serious
     - A gate drives its registers directly only for up to 5 within 60 um. A larger gate drives
       ``sg13g2_buf_2`` leaves of up to 8 registers, and each gate copy drives up to 8 leaves.
     - sign-off's clocks and electrical checks on the routed design (release 1.1's release run:
       122.5 ps worst clock-pin slew at typical, 0 fanout misses)
   * - P-4
     - Sizing recovery after closure removes wire-length, hold or SRAM-driver buffers and brings back
       the SRAM pin slew and the hold misses at fast.
     - serious
     - Recovery only downsizes, runs before the ECO's last round so that a repair follows it, and
       leaves hold and delay cells, wire buffers, clock cells and the SRAM input drivers alone.
     - run record Sizing recovery (measured on the clock-tree database only)
   * - P-5
     - Clock buffers sized to 150 ps on the estimates exceed it once routing adds its load.
     - moderate
     - The tree is sized to 120 ps at typical on the estimates (104 ps in the candidate taken), and the
       ECO sizes up any clock buffer whose register clock pins read over 0.21 ns at slow on the
       extracted wires (``ECO_CLOCK_PIN_SLEW``).
     - run record Clock power candidates; sign-off's clock-pin slew on the routed design (122.5 ps
       at typical in release 1.1's release run)

Release 1.2 plan
----------------

The plan for release 1.2 signs the same layout off at a 133 MHz grade beside the specification's
120 MHz. One reading of it against the requirements found three serious cases, listed with the check
or run that answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The 133 MHz configuration reads the 120 MHz design description, so its workload runs at
       8.333 ns, while the power check wants the SDC's period within 1% of the simulated one.
     - serious
     - The 133 MHz configuration reads a design description of its own (``design_133.json``, clk
       7.5 ns, cfg_clk 15 ns, written from ``design.json`` by ``constraints/write_sdc.py``). The tables
       that both grades share are written once, in ``signoff/trancoso_tmu_common.toml``.
     - the 133 MHz configuration's whole sign-off run, power and IR (its power check reported clk at
       7.5 ns and cfg_clk at 15 ns in a ``--only power,ir`` run on release 1.1's layout, and in
       release 1.2's release run: 118.0 mW, IR drop 0.108%, the bench at 7.5 ns)
   * - S-2
     - The reset release bounds of one clk and one cfg_clk period stay at 8.333 and 16.666 ns in a
       7.5 ns SDC. No locked limit sets them, so no sign-off check would notice.
     - serious
     - Both grades' SDCs are written from one source with the period as its setting, and every bound
       that follows a period is written from it.
     - ``make reset-bounds`` (each reset's bound against the shortest period of the clocks that it
       reaches, both grades) and ``make reset-bounds-spoiled`` (120 MHz bounds in the 133 MHz SDC
       fail on both resets)
   * - S-3
     - The project's own reports and ``views-check`` read the 120 MHz SDC and would show +0.797 ns at
       the grade that has -0.036 ns.
     - serious
     - The grade is a setting (``GRADE=120`` or ``133``) of every report and of ``views-check``, and
       ``make signoff`` runs them at both grades.
     - the stage tables and ``views-check`` at both grades (on release 1.1's layout the 133 MHz stage
       table shows s02 at -0.036 ns; in release 1.2's release run s02 is at +0.356 ns at 133 MHz and
       +1.189 ns at 120 MHz)

Release 1.3 bus resets
----------------------

Three faults were found at the bus ports and in the assertions of release 1.2. Each is listed with the
test that fails on release 1.2's RTL and passes on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - A write's readies are high and ``rst_n`` alone asserts 3.3 ns after the middle ``clk`` edge.
       The readies fall at once, between ``cfg_clk`` edges. A master that sees the ports late counts
       the write as accepted, the slave does not, and no response ever comes.
     - serious
     - Every ``s_cfg_*`` output comes from a register. The ready stays up to the next edge, and the
       transfer taken there is answered with SLVERR.
     - ``reset_core`` (reset under a ready, at five offsets, for a write and a read) and the
       bus-output watch of every run
   * - B-2
     - ``cfg_rst_n`` asserts a fraction of a nanosecond before the handshake of a VAR_SEED write while
       ``araddr`` holds 0x000. The async clear of ``write_ready`` reaches the request gate and the
       address and direction multiplexers at different times, so the toggle can flip with part of
       the request loaded, and the ``clk`` side performs a read, or a write to a mixture of the two
       addresses such as VAR_SEED's data to CONTROL. On release 1.2's layout before its ECO the
       direction took the read side first, and the ``clk`` side read CONTROL in place of the write.
     - serious
     - The address, data and direction load at the edge that raises the ready, one edge before the
       handshake, and only the toggle loads at the handshake. ``cfg_rst_n`` can withdraw a start but
       never make one.
     - ``make gate-reset`` (the routed netlist with extracted delays, ``cfg_rst_n`` swept in 20 ps
       steps across the handshake)
   * - B-3
     - Scan shift after CONTROL.enable was written 1: the RTL's assertions on the geometry fire at the
       first shift edge.
     - minor
     - Every assertion is also disabled while ``scan_en`` is high.
     - ``smallest`` with ``+shift_first``
