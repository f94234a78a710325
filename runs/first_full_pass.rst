First full pass
===============

The placed design was taken through the project's own clock tree, global and detailed routing,
antenna repair, fill and GDS, and the whole ``signoff run`` was made on the result in both modes at
every corner. The flow is that of commit 6bb7ab4, built with ``make finish NUM_CORES=8``. The RTL
is that of f92329c, unchanged since.

Clock tree
----------

The stock tree of the earlier probe (run record Clock tree and global route probe) clocked the 311 gates up to 2.5 ns
before their registers. With the gates split by location and the tree built on the two root nets
only (Trancoso-TMU floorplan and clocking, Clock tree), the same placement gave the first line of the table below
(trial on the f92329c placement, gates split to at most 6 registers). The outliers at 4.4 ns were
gates that drove a few registers from far away, so the committed script also splits on distance
(80 um) and moves every gate to its registers. That gave the second line, from the run itself.

.. list-table:: Register clock arrival, slow corner, after the tree (ns)
   :header-rows: 1

   * - Run
     - Gates
     - min
     - 5%
     - median
     - 95%
     - max
     - ``cfg_clk`` mean
   * - trial, fanout only
     - 1,696
     - 2.652
     - 2.806
     - 2.889
     - 3.120
     - 4.365
     - 2.924 (17 port buffers)
   * - 6bb7ab4
     - 3,856
     - 2.729
     - 2.890
     - 2.992
     - 3.132
     - 3.377
     - 3.043 (18 port buffers)

The SRAM clock pins came out 0.374 to 0.471 ns ahead of their capture registers::

    Macro clock u_cell_buffer_0/u_macro: capture registers 3.044 ns, clock pins 2.573 ns, lead 0.471 ns
    Macro clock u_variance/u_macro: capture registers 2.914 ns, clock pins 2.533 ns, lead 0.381 ns
    cfg_clk: 18 buffers at the port, mean arrival 3.043 ns against clk 2.995 ns

Repair after the tree left setup at +0.302 ns and hold at +0.05 ns with 514 hold buffers. The gate
copies cost 3,545 cells and 0.109 mm2.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
     - Utilization
     - Other
   * - global route, after repair
     - +0.036
     - 0
     - +0.018
     - 94,337
     - 63.1%
     - overflow 0 (Metal2 58.5%, Metal3 52.8%, Metal4 18.4%, Metal5 14.8%), 225 antenna diodes
   * - final report (ORFS, nominal RC)
     - -1.796
     - -11.71
     - -0.176
     - 94,374
     - 63.1%
     - 67 slew violations, routing 0 violations after 19 minutes and two antenna rounds

Detailed routing took some nets far round the macro lines. The worst path shows it::

    indirect_memory[0]$_DFFE_PN0P_/Q   (sg13g2_sdfrbpq_1)            3.55
    u_memory_access/_0708_/Y  (nor2_2)   0.33 pF   slew 2.10   1.72   5.28
    u_memory_access/_0924_/Y  (nand3_1)  0.33 pF   slew 4.56   4.30   9.80
    ...
    u_regs/bus_response_data[0]$_DFF_P_/D                           12.11   slack -1.80

The net ``u_memory_access/_0059_`` joins two cells 375 um apart, but its global-route guides and its
routed wire are 1.8 mm and 1.6 mm long, round the end of a macro line. The repair at global routing
did not flag this net, so the detour most likely came with the incremental reroute after that repair,
which no repair follows.

Sign-off
--------

``signoff run signoff/trancoso_tmu.toml -j 8 --record`` on that layout (run directory
``build/signoff/trancoso_tmu``, 2 h 40 min, of which the DRC deck took 2 h 10 min). The verdict
was SIGNOFF FAIL with 24 checks passed and structure, crossings, slack, clocks and electrical
failed. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl
     - pass (gatesim 24 of 24 on the synthesized and the final netlist)
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
   * - power, ir
     - pass: 130 mW at the typical corner on the workload, static drop 2.10 mV on VDD (0.17%) and
       1.47 mV on VSS (0.12%)
   * - lvs
     - pass, 13 of 13 (SRAMs as the kit's black boxes)
   * - sdc, constrained, exceptions
     - pass
   * - structure
     - fail: 6 constant outputs and 4 unread inputs that the interface specifies (record bits 63:60,
       response bit 0, address bits 1:0) were not listed. Listed since, and the check passes
       (``--only structure,crossings`` on the ECO layout).
   * - crossings
     - fail: the shift-mode reset entry matched nothing, because shift mode is not searched. Removed
       since, and the check passes.
   * - slack
     - fail: setup func slow -2.863 ns (207 endpoints, TNS -85.67 ns); hold -0.098 ns at slow
       (``bus_response_data`` to ``u_axil_slave/read_data``, 30 endpoints) and -0.163 ns at fast
       (``scan_in[6]`` into ``u_reset_sync_cfg``, 41 endpoints), the same in shift
   * - electrical
     - fail: 210 slew and 149 capacitance pins over at slow, worst ``u_memory_access/_0930_/A``
       5.117 ns and ``u_memory_access/_1148_/Y`` 515 fF, all on detoured nets
   * - clocks
     - fail: clock-pin slew at typical 205.8 ps against 150 at 29 pins, registers at the SRAM pins
       on a leaf net that spans 1,027 um
   * - drc
     - pass, 3 of 3, with the SRAMs as the kit's black boxes and density not checked
   * - goals
     - pass: 512, 112 and 15 from the bench
   * - levels
     - not applicable: the block is one flat level, so there is no hierarchy to time flat

Project checks on the same layout: ``scan-shift`` passes (8 chains, 1,636 or 1,637 flops, 1,894 bits
each out as shifted in), ``xstate-sim`` passes, ``netlist-latency`` passes (512, 112, 15),
``top-metal2`` passes (no TopMetal2 shape). ``stage-slack`` fails with 4 of 17 stages negative
(s02 out -1.569 into ``bus_response_data``, s03 in -0.761, s09 out and s10 in -0.396), and
``port-clocks`` fails: the ``s_pix_*`` registers spread 609 ps at slow against the project's own
300 ps. ``check-floorplan`` on the placement fails ``scan_chains``: 222 flops' scan enable passes
through more than 64 ``sg13g2_buf_1``, because ``scan_en`` was a false path in the flow SDC.

Fixes that followed
-------------------

- ``scan_en`` is timed again in the flow SDC. The placement then passes all 13 floorplan checks.
- The allowances for the specified constant outputs and unread inputs, and no shift-mode reset entry.
- A scripted ECO on the routed database (``make eco``, ``flow/eco.tcl``): clock leaves whose
  registers lie more than 200 um apart get a buffer for each group, then slew, capacitance, setup
  and hold are repaired against parasitics extracted at each corner with sign-off's capacitance
  factors, and only the changed nets are routed again.
- Global routing was given Metal4 over each SRAM as unusable. A test on the clock-tree database
  showed that this changed nothing (Metal4 resource 684,741 with and without it, and with an
  obstruction instead), because the global router already counts Metal4 over the macros as
  blocked. It was taken out again. A second repair after the incremental reroute at global routing
  is the next fix to try.

ECO run
-------

The fixes were taken through the flow of a666a21 (``scan_en`` timed again, placement and tree
unchanged in kind) with the ECO stage's clock-leaf buffers named as in baabd00, because
``insert_buffer`` crashed while making up a name (signal 11 in ``makeNewInstName``). That run also
carried the Metal4 adjustment, which changed no resource. The ECO split 111 clock leaves with 223
buffers, resized 55 cells, added 41 buffers for slew, capacitance and fanout, 36 for setup and 77
for hold, and routed 786 nets again::

    ECO: 111 clock nets split with 223 buffers
    [INFO RSZ-0038] Inserted 41 buffers in 183 nets.
    [INFO RSZ-0032] Inserted 77 hold buffers.
    ECO: 786 nets routed again

.. list-table:: Sign-off figures before and after the ECO (slow corner with maximum RC unless marked)
   :header-rows: 1

   * - Figure
     - first full pass (6bb7ab4)
     - after the ECO
   * - setup WNS, TNS
     - -2.863 ns, -85.67 ns (207 endpoints)
     - -1.260 ns, -2.857 ns (7 endpoints)
   * - hold WNS
     - -0.163 ns fast, -0.098 ns slow
     - -0.006 ns fast (2 endpoints), slow met
   * - slew and capacitance pins over, slow
     - 210 and 149
     - 50 and 80
   * - clock-pin slew at typical
     - 205.8 ps (29 pins)
     - 161.4 ps (30 pins)
   * - antenna
     - pass
     - 1 net, ratio 245.88 against 200 (``mean_frac_write_mask[12]`` on Metal4)
   * - IR drop VDD, VSS; power
     - 0.17%, 0.12%; 130 mW
     - 0.14%, 0.12%; 132 mW
   * - stage slack (``make stage-slack``)
     - 4 of 17 stages negative
     - 1 of 17: s00 at -0.087 ns into ``s00_last``
   * - port registers, own check
     - ``s_pix_*`` 609 ps
     - ``s_pix_*`` 492 ps, ``m_pix_*`` 444 ps

.. list-table:: Worst slack by mode and corner, sign-off, ns (whole run / after the ECO)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, slow
     - -2.863 / -1.260
     - -85.67 / -2.857
     - -0.098 / +0.074
   * - func, typical
     - +1.802 / +2.165
     - 0 / 0
     - -0.118 / +0.023
   * - func, fast
     - +2.952 / +3.191
     - 0 / 0
     - -0.163 / -0.006
   * - shift, slow
     - +4.674 / +5.239
     - 0 / 0
     - -0.098 / +0.074
   * - shift, typical
     - +6.769 / +7.132
     - 0 / 0
     - -0.118 / +0.023
   * - shift, fast
     - +7.919 / +8.158
     - 0 / 0
     - -0.163 / -0.006

This was a partial run (``--only``, run directory ``build/signoff-eco`` of that checkout) of every
check that the layout can change, DRC aside, which took over two hours in the whole run. Lock,
design, size, structure, crossings, equiv, rtl, placement, macros, grid, routing, parasitics,
corners, exceptions, constrained, sdc, gatesim (24 of 24), power, IR and LVS (13 of 13) passed.
The verdict was SIGNOFF FAIL with antenna, slack, clocks and electrical failed, and goals in error
only because the bench, whose figures the goals read, was left out of that run. The worst setup
path is still the indirect read of the SRAMs into ``u_regs/bus_response_data``, 1.26 ns short, and
the remaining slew and capacitance misses lie on the same detoured nets and the lanes' long outputs.
``scan-shift``, ``xstate-sim``, ``netlist-latency`` (512, 112, 15) and ``top-metal2`` pass on the
ECO netlist and GDS. No register is cloned. The SRAM clock pins lead their capture registers by
0.33 to 0.57 ns.

Left for the next pass: a second repair after the incremental reroute at global routing, so the
detoured nets are buffered before detailed routing; a second ECO round; the indirect read path,
which crosses the die twice within one cycle; the clock leaves that the ECO still leaves over
150 ps; and the one antenna net. DRC was not run on the ECO layout.
