Release 1.1
===========

Release 1.1 builds the block with the clock plan for power (``FLOW_RELEASE=1.1``, now the default of
``flow/config.mk``; run records Clock power candidates and Release 1.1, first routed run) at the
outline, pins, macro placement and power grid of release 1.0. The RTL is that of release 1.0.

The release run was one uninterrupted ``make signoff`` from a clean clone of 4a89266, the release
commit, at the default settings (``NUM_CORES=8`` for the flow and the ECO, ``SIGNOFF_CORES=6`` for
the sign-off command), on eight of the machine's cores, kept for it by CPU affinity. It rebuilt the block from
synthesis through the two ECO rounds to GDS, ran ``signoff run signoff/trancoso_tmu.toml -j 6
--record`` and then ``make signoff-own``, which builds the hand-off views and runs ``views-check``.

=========================================  ============  ==========
Step                                       Started, UTC  Took
=========================================  ============  ==========
flow, synthesis to GDS                     02:10          50 min
ECO, two rounds, and GDS                   03:00          37 min
``signoff run --record``                   03:37          2 h 07 min (DRC 7,624 s)
own checks (``make signoff-own``)          05:44          31 min
=========================================  ============  ==========

Detailed routing took 20 minutes, the clock tree 8. In the ECO, round 1 sized up the drivers of 15
SRAM input pins over 0.45 ns at slow, buffered 4 SRAM outputs that carried over 51 fF and routed
1,507 nets again; round 2 found no SRAM input pin over 0.45 ns.

Result
------

The sign-off command ended with **SIGNOFF PASS**: 28 checks passed, DRC with the kit's extra rules
(862 rules, no violation) and LVS (13 of 13) among them, and six had nothing to judge. Frozen,
rebuilt, levels and faults have nothing listed for this block, as in release 1.0. Record wrote the
run's 16 figures to ``runs/signoff.csv`` (``--record``) without comparing them. Lock had nothing to
compare in the clone's folder, because the locked files sit beside the project's own checkout only.
There, ``signoff lock`` gave LOCK PASS (0 of 31 locked files missing or changed) and ``signoff run
--only lock`` passed 3 of 3 items, at f1f2a22, whose files under lock are those of 4a89266.

``make signoff`` ended with exit status 0 after 4 h 05 min. Every own check passed: the floorplan
check (13 of 13), ``scan-shift`` (8 chains of 1,640 or 1,641 flops, 3,538 cycles), ``xstate-sim``
(874 edges, no unknown control output or SRAM enable), ``netlist-latency`` (512, 112 and 15 cycles
on the routed netlist), ``reports``, ``detours`` (0 nets), ``views``, ``views-check`` (29 of 29
items, 56 of 56 slacks within 1.1 ps, limit 5 ps), ``lef-pins-check`` (273 pins with 460 shapes and
the outline as in release 1.0) and ``power-report`` (103.9 mW), and in ``make spoiled`` each check
failed on its spoiled input as it must.

``signoff run --release`` on the same layout, with an output folder of its own and run after the
sign-off command, gave SIGNOFF PASS with 29 checks, record among them (against the figures that the
run had just written), and lock, frozen, rebuilt, levels and faults with nothing to judge. It leaves
out the kit's extra DRC rules, as for every release of over 10,000 cells (DRC 1,116 s); it took
1,238 s.

``runs/signoff.csv`` after the run, against release 1.0 (the figures that moved)::

   cell_area_um2      1.71579e+06  ->  1.62196e+06
   hold_slack_ns      0.068236     ->  0.075347
   power_mw           133.424      ->  103.868
   setup_slack_ns     0.612626     ->  0.796884
   timed_endpoints    70823        ->  64317
   wire_length_um     4.55351e+06  ->  4.37971e+06

The timed endpoints fall with the clock gates' gating checks (1,316 gate copies against 4,569).

Figures
-------

.. list-table:: Release 1.0 and release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power at typical, workload activity
     - 133.4 mW
     - 103.9 mW (target 113 mW)
   * - clock network: buffers, inverters and gates
     - 52.3 mW
     - 23.1 mW (target 36 mW; sign-off's clock power 23.1 mW)
   * - setup WNS, ``func`` slow / typical / fast
     - +0.613 / +2.483 / +3.365 ns
     - +0.797 / +2.537 / +3.398 ns
   * - hold WNS, ``func`` slow / typical / fast
     - +0.214 / +0.132 / +0.068 ns
     - +0.223 / +0.134 / +0.075 ns
   * - setup WNS, ``shift`` slow / typical / fast
     - +5.775 / +7.450 / +8.332 ns
     - +5.999 / +7.504 / +8.365 ns
   * - hold WNS, ``shift`` slow / typical / fast
     - +0.214 / +0.132 / +0.068 ns
     - +0.223 / +0.134 / +0.075 ns
   * - worst setup path at slow
     - ``u_score/root_b[17]`` to ``u_score/accumulator_a[38]``
     - ``u_variance/u_macro/A_DOUT[29]`` to ``u_variance/s02_read_data[29]``
   * - clock-pin slew at typical (limit 150 ps)
     - 132.4 ps, 0 of 13,123 pins over
     - 122.5 ps, 0 of 13,123 pins over
   * - port-register skew, ``func``, slow (limit 0.5 ns from the mean)
     - 0.206 ns ``clk``, 0.082 ns ``cfg_clk``
     - 0.343 ns ``clk``, 0.112 ns ``cfg_clk``
   * - slew, capacitance and fanout misses
     - 0 at every corner in both modes
     - 0 at every corner in both modes
   * - worst SRAM input pin slew at slow (limit 0.595 ns)
     - 0.582 ns
     - 0.436 ns (``u_mean_odd_frac/u_macro/B_DIN[3]``)
   * - worst SRAM output load at slow (limit 64 fF)
     - not reported
     - 47.7 fF
   * - static IR drop, VDD / VSS
     - 0.146% / 0.124%
     - 0.103% / 0.090%
   * - antenna, DRC, LVS
     - 0 nets; pass; pass
     - 0 nets; pass (7,624 s); pass
   * - placed cells, standard-cell area, routed wire
     - 96,237, 1.716 mm2, 4.554 m
     - 95,723, 1.622 mm2, 4.380 m
   * - synthesized cells (without buffers and ties)
     - 74,170 (69,802)
     - 74,170 (69,802)
   * - LEF pins against release 1.0
     - not applicable
     - 273 pins with 460 shapes identical

Clock tree
----------

From ``make reports`` on the final layout with sign-off's extracted parasitics
(``release_1_1/clock_tree.rst`` and ``release_1_1/port_clocks.rst``). Late arrival at the register
clock pins, ``func``, with the 5% derate, in ns; spread is the 95th less the 5th percentile.

===========  =======  ==========  ============  ==========  ============
Clock        Release  Slow, mean  Slow, spread  Fast, mean  Fast, spread
===========  =======  ==========  ============  ==========  ============
``clk``      1.0      2.449       0.239         1.040       0.104
``clk``      1.1      2.412       0.410         0.986       0.149
``cfg_clk``  1.0      2.497       0.152         1.047       0.057
``cfg_clk``  1.1      2.447       0.183         1.019       0.071
===========  =======  ==========  ============  ==========  ============

Clock cells on the way to the register clock pins: 1,316 gate copies (40,592 um2) and 5,590
buffers and inverters (63,548 um2), against 4,569 (140,930 um2) and 2,617 (61,849 um2) in release
1.0. (The power breakdown counts 6,051 clock buffers and inverters by its own definition, the
buffers, inverters and delay cells on the clock network from the ports; the two counts were not
reconciled cell by cell.) Port-register spread at slow, ``func``:
368 ps at ``s_pix_*``, 19 at ``m_pix_*``, 96 at ``m_rec_*`` and 218 at ``s_cfg_*`` (bar 500 ps;
release 1.0: 176, 32, 80, 159).

Power by cell class
-------------------

``make power-report`` on sign-off's power table and activity (run record Power breakdown of release
1.1, generated; release 1.0's in run record Power breakdown of release 1.0). Typical corner, the
testbench's workload, 100% of 313,599 pins annotated. In mW:

==============================================  =========  =========  ======
Class                                           1.0        1.1        Change
==============================================  =========  =========  ======
clock buffers and inverters                     41.99      19.72      -22.28
clock gates                                     10.36       3.39       -6.97
registers, ungated (``clk`` and ``cfg_clk``)    27.71      27.63       -0.09
registers behind a clock gate                   13.25      13.25        0.00
SRAM macros                                     25.71      25.70       -0.01
other buffers and inverters                      6.77       6.57       -0.20
logic                                            7.63       7.62       -0.01
all                                            133.42     103.87      -29.56
clock network (buffers, inverters and gates)    52.35      23.10      -29.25
==============================================  =========  =========  ======

Cells: 2,979 clock buffers and inverters and 4,569 gate copies in release 1.0, 6,051 and 1,316 in
release 1.1. The saving is in the clock network, as planned: the tree above the gates sees 1,316
gate copies instead of 4,569, the buffers below a gate switch only while it is enabled, and the
leaves are ``sg13g2_buf_4`` instead of ``sg13g2_buf_8``. Registers, SRAMs and logic draw what they
drew in release 1.0, because the RTL and the workload are the same.

Each lever, with its figure
---------------------------

- Clock gate trees (a gate copy drives leaves of up to 8 registers on ``sg13g2_buf_2`` where its
  registers do not fit one group of 5 within 60 um): 124.7 to 107.4 mW at the clock-tree stage (run
  record Clock power candidates, c1 to c3). Taken.
- Tree buffer sizing (``sg13g2_buf_4`` leaves, ``buf_4``/``buf_8`` list, ``buf_16`` root,
  repeaters every 200 um): 107.4 to 103.1 mW at the clock-tree stage (c3 to c6), 104 ps clock-pin
  slew at typical on estimates, 122.5 ps after routing. Taken.
- Gate clustering 8 to a leaf: 132.8 to 124.7 mW (c1). Taken.
- A tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` throughout (c2): 111.3 mW, but 0.85 ns more
  insertion delay and 143.5 ps of clock-pin slew at typical on estimates, too close to the 150 ps
  limit before routing adds its load. Not taken.
- Sizing recovery on paths with slack: 0.20 mW, with 648 endpoints losing the 0.7 ns margin (run
  record Sizing recovery). Not taken.
- Register enables in the RTL: 0.58 mW of unused values, about 2 mW only from idle cycles between
  passes (run record Register activity on the free clock). Not taken; the RTL is unchanged.

Own checks
----------

The reports (``make reports`` on the final layout with sign-off's extracted parasitics): stage
slack 0 of 17 stages negative, worst s02 +0.797 ns (s02 is the SRAM read data stage); no register
cloned; port-register spread within the 500 ps bar in every group; no TopMetal2 shape. The
hand-off views had these sizes: GDS 130.3 MB, LEF 52 kB, netlists 22.3 and 25.2 MB, SPEF 101.5 MB at
each corner, SDC 123 kB a mode, Liberty models 221 to 222 kB each.

Reports of this layout, with sign-off's extracted parasitics, are in ``release_1_1/`` (clock tree,
port clocks, SRAM pins, worst paths, detours) and in ``doc/`` (stage slack, cloned
registers); those of release 1.0 stay in ``release/``. The layout picture is ``layout_release_1_1.png``, and
release 1.0's is ``layout_release_1_0.png``.

Not run or not met
------------------

- The lock check had nothing to compare in the clone (N/A, above); ``signoff lock`` and ``signoff
  run --only lock`` in the project's own checkout, on the same locked files, stand for it.
- The ``clk`` spread at slow grew from 239 to 410 ps, and the port-register skew from 0.206 to
  0.343 ns (limit 0.5 ns). The registers below a gate come one leaf buffer after the gate's clock
  pin, which is all that the tree builder sees and balances. Hold was repaired with it, and every
  port group stays under its 500 ps spread bar.
- Release 1.0 at later commits: ``make route FLOW_RELEASE=1.0`` from a clean clone of f1f2a22 (55
  minutes, 8 threads) gave databases with the same checksums as release 1.0's release build (flow of
  87a99a8) at floorplan (``58d41554f8f0023407ab``), global placement, detailed placement, clock tree,
  global routing and detailed routing (``a854b67c1bbe8752f5d8``), as the flow's logs print them. Its
  ECO, GDS and sign-off were not run again.
- Power is reported at the typical corner with activity from a simulation without cell delays, so
  glitch power is left out, as sign-off notes; the same holds for release 1.0's figure.
