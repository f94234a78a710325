Release 1.2
===========

Release 1.2 signs one layout off at two speed grades: the specification's 120 MHz (``clk``
8.333 ns, configuration ``trancoso_tmu``) and 133 MHz (``clk`` 7.5 ns, ``cfg_clk`` 15 ns,
configuration ``trancoso_tmu_133``). The flow of release 1.2 (``FLOW_RELEASE=1.2``, now the default
of ``flow/config.mk``; run record Release 1.2 development runs) times the block at 7.5 ns from
synthesis to the ECO, at the outline, pins, macro placement and power grid of release 1.0, with the
RTL of release 1.0.

The release run was one uninterrupted ``make signoff`` from a clean clone of 15c4185, the release
commit, at the default settings (``NUM_CORES=8`` for the flow and the ECO, ``SIGNOFF_CORES_120`` and
``SIGNOFF_CORES_133`` of 7 each). The flow and the ECO ran on eight of the machine's cores, kept for
them by CPU affinity, and the two sign-off runs side by side on fifteen. It rebuilt the block from
synthesis through the two ECO rounds to GDS, ran ``signoff run signoff/trancoso_tmu.toml -j 7
--record`` and ``signoff run signoff/trancoso_tmu_133.toml -j 7 --record`` at the same time, and then
``make signoff-own``, the project's own checks at both grades.

=========================================  ============  ==========
Step                                       Started, UTC  Took
=========================================  ============  ==========
flow, synthesis to GDS                     13:34          62 min
ECO, two rounds, and GDS                   14:36          50 min
both ``signoff run --record``              15:26          2 h 13 min (DRC 7,939 and 7,946 s)
own checks (``make signoff-own``)          17:39          50 min
=========================================  ============  ==========

The clock tree step took 27 minutes (8 in release 1.1, without the gate balance), and the ECO's
first round 24 minutes, of which the gate balance and detailed routing most.

The final database's SHA-256 (``9f078380aa73f389...``, as both sign-off reports list it among their
inputs) equals that of the third routed trial of the development runs: the release run rebuilt that
trial's layout bit for bit. The flow printed the same checksums as that trial at every stage but
global routing (see Release 1.1 from the release commit, below, for the same effect).

Result
------

Both sign-off runs ended with **SIGNOFF PASS**, each with 29 checks passed and frozen, rebuilt,
levels, faults and record with nothing to judge (the configuration freezes nothing, lists no
rebuilt view, no hardened block and no fault; ``--record`` wrote 16 figures to ``runs/signoff.csv``
without comparing them). The clone sat beside the locked files, so lock compared them and passed 3
of 3 items in both runs. Among the checks: DRC with the kit's extra rules (862 rules, no violation;
SRAMs as black boxes, density not checked), LVS (13 of 13 items; 448,882 instances, 96,999 nets,
273 ports), antenna (0 nets), routing (0 violations, opens or shorts), equivalence with the
synthesized netlist (13,122 registers) and with the RTL (149 outputs, 13,173 of 13,174 next states
proved, as in release 1.1's release run, and 0 differences in 64 random runs), the gate-level bench
(24 of 24), bench (12 cases), coverage (99.8% lines, 99.5% branches), mutants (29 of 30, control
19 of 20) and goals (512, 112 and 15 cycles). The bench ran at 8.334 ns in the 120 MHz run and at
7.5 ns in the 133 MHz run, and the power check found the workload's clocks equal to each mode's
SDC (``clk`` 7.5 ns and ``cfg_clk`` 15 ns at 133 MHz).

``signoff run --release`` of each configuration on the same layout, each with an output folder of
its own (``-j 4``) and run beside the own checks, gave SIGNOFF PASS with 30 checks, record among
them (18 of 18 items against the figures that the run had just written), and frozen, rebuilt,
levels and faults with nothing to judge. It leaves out the kit's extra DRC rules, as for every
release of over 10,000 cells (DRC 1,498 s at 120 MHz and 1,144 s at 133 MHz); both took about 25
minutes.

``runs/signoff.csv`` after the run, against release 1.1 (the figures that moved; the 133 MHz
configuration's rows are new)::

   trancoso_tmu      cell_area_um2     1.62196e+06  ->  1.63321e+06
   trancoso_tmu      hold_slack_ns     0.075347     ->  0.079825
   trancoso_tmu      power_mw          103.868      ->  106.234
   trancoso_tmu      setup_slack_ns    0.796884     ->  1.1893
   trancoso_tmu      timed_endpoints   64317        ->  64667
   trancoso_tmu      wire_length_um    4.37971e+06  ->  4.3549e+06
   trancoso_tmu_133  power_mw          118.045
   trancoso_tmu_133  setup_slack_ns    0.356297
   trancoso_tmu_133  hold_slack_ns     0.079825
   trancoso_tmu_133  period_ns         7.5

Figures
-------

Slacks in ns, from the two sign-off reports. ``shift`` is the same mode at both grades.

========  =====  =======  =======  =======  =======  =======  =======
Grade     Mode   Setup    Setup    Setup    Hold     Hold     Hold
                 slow     typical  fast     slow     typical  fast
========  =====  =======  =======  =======  =======  =======  =======
133 MHz   func   +0.356   +2.040   +2.632   +0.222   +0.127   +0.080
120 MHz   func   +1.189   +2.873   +3.465   +0.222   +0.127   +0.080
both      shift  +6.467   +7.705   +8.409   +0.222   +0.127   +0.080
========  =====  =======  =======  =======  =======  =======  =======

.. list-table:: Release 1.1 and release 1.2 at both grades, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, 120 MHz
     - Release 1.2, 133 MHz
   * - power at typical, workload activity
     - 103.9 mW
     - 106.2 mW (target 113 mW)
     - 118.0 mW (reported)
   * - clock network: buffers, inverters and gates
     - 23.1 mW
     - 25.5 mW (target 36 mW; sign-off's clock power 25.5 mW)
     - 28.4 mW (sign-off's clock power 28.4 mW)
   * - setup WNS, ``func`` slow / typical / fast
     - +0.797 / +2.537 / +3.398 ns
     - +1.189 / +2.873 / +3.465 ns
     - +0.356 / +2.040 / +2.632 ns
   * - hold WNS, ``func`` slow / typical / fast
     - +0.223 / +0.134 / +0.075 ns
     - +0.222 / +0.127 / +0.080 ns
     - the same
   * - worst setup path at slow
     - ``u_variance/u_macro/A_DOUT[29]`` to ``u_variance/s02_read_data[29]``
     - ``u_cell_buffer_0/u_macro/A_DOUT[1]`` to ``u_cell_buffer_0/s02_read_data[1]``
     - the same
   * - clock-pin slew at typical (limit 150 ps)
     - 122.5 ps, 0 of 13,123 pins over
     - 104.7 ps, 0 of 13,123 pins over
     - the same
   * - port-register skew, ``func``, slow (limit 0.5 ns from the mean)
     - 0.343 ns ``clk``, 0.112 ns ``cfg_clk``
     - 0.125 ns ``clk``, 0.040 ns ``cfg_clk``
     - the same
   * - slew, capacitance and fanout misses
     - 0 at every corner in both modes
     - 0 at every corner in both modes
     - the same
   * - worst SRAM input pin slew at slow (limit 0.595 ns)
     - 0.436 ns
     - 0.525 ns (``u_cell_buffer_2/u_macro/A_MEN``)
     - the same
   * - worst SRAM output load at slow (limit 64 fF)
     - 47.7 fF
     - 47.6 fF
     - the same
   * - static IR drop, VDD / VSS
     - 0.103% / 0.090%
     - 0.098% / 0.090%
     - 0.108% / 0.099%
   * - antenna, DRC, LVS
     - 0 nets; pass (7,624 s); pass
     - 0 nets; pass (7,939 s); pass
     - 0 nets; pass (7,946 s); pass
   * - placed cells, standard-cell area, routed wire
     - 95,723, 1.622 mm2, 4.380 m
     - 96,682, 1.633 mm2, 4.355 m
     - the same layout
   * - synthesized cells (without buffers and ties)
     - 74,170 (69,802)
     - 74,170 (69,802)
     - the same
   * - timed endpoints
     - 64,317
     - 64,667
     - 64,667

Worst setup paths at slow: at 133 MHz ``u_cell_buffer_0/u_macro/A_DOUT[1]`` to
``u_cell_buffer_0/s02_read_data[1]`` (the cell buffer's read through three repeaters), at 120 MHz the
same path. Worst hold at fast: ``u_pass_control/g_lane[1].u_update_lane/s15_delta[2]`` to
``u_template_projection/captured_delta[15]``.

Clock tree
----------

From ``make reports`` at both grades on the final layout with sign-off's extracted parasitics
(``release_1_2/clock_tree_133.rst``, ``release_1_2/port_clocks_133.rst``). The tree is the same at
both grades. Late arrival at the register clock pins (flops and the 13 lockup latches), ``func``,
with the 5% derate, in ns; spread is the 95th less the 5th percentile, skew the largest less the
smallest arrival.

===========  =======  ======  ======  ======  ===========  ==========
Clock        Corner   Mean    5%      95%     Spread (ps)  Skew (ps)
===========  =======  ======  ======  ======  ===========  ==========
``clk``      slow     2.398   2.297   2.532   234          1,228
``clk``      fast     0.982   0.945   1.030   85           492
``cfg_clk``  slow     2.436   2.391   2.472   81           84
``cfg_clk``  fast     1.017   1.000   1.029   30           30
===========  =======  ======  ======  ======  ===========  ==========

Release 1.1 had 2.412 ns mean and 410 ps spread at slow, 0.986 ns and 149 ps at fast. Over the
13,031 flops alone the arrivals at slow run from 2.106 to 2.644 ns (538 ps; release 1.1: 970 ps).
The largest skew figures come from the lockup latches, which sit on ``cfg_clk``-to-``clk`` chain
steps, and among the flops from the registers below the few late gates that cannot move up a level,
because the net above their leaf buffer already drives eight loads. Clock cells on the way to the
register clock pins: 1,491 gate copies (45,990 um2) and 6,161 buffers and inverters (67,937 um2),
against 1,316 and 5,590 in release 1.1. Clock-pin slew at typical 104.7 ps (``u_framing/word[2]``, limit 150 ps, 0 of 13,123 pins over); port-register skew
0.125 ns for ``clk`` and 0.040 ns for ``cfg_clk`` at slow (limit 0.5 ns from the mean). Port groups spread 178, 77, 29 and 84 ps at slow (pixel inputs, pixel outputs, record outputs,
bus; bar 500 ps).

SRAM clock leads
----------------

The lead of each macro's clock as the setup check of its worst read path sees it (``make
macro-leads`` at ``GRADE=133``, ``release_1_2/macro_leads_133.rst``): the capture register's clock
arrival less the macro's, at slow. Read and input setup at slow and 133 MHz, hold at fast, in ns.

::

   Macro                    Lead seen  Read setup  Input setup  Input hold (fast)  Read hold (fast)
   u_cell_buffer_0/u_macro  0.623      0.356       3.169        0.098              1.794
   u_cell_buffer_1/u_macro  0.590      0.732       3.337        0.232              1.813
   u_cell_buffer_2/u_macro  0.545      0.696       3.193        0.185              1.829
   u_mean_even_frac/u_macro 0.083      0.710       1.471        0.303              1.509
   u_mean_even_int/u_macro  0.041      0.890       1.863        0.111              1.599
   u_mean_odd_frac/u_macro  0.259      1.533       1.726        0.206              1.613
   u_mean_odd_int/u_macro   0.126      1.451       2.059        0.088              1.655
   u_variance/u_macro       0.894      0.603       2.100        0.239              1.869

At 120 MHz every setup figure is 0.833 ns larger (``release_1_2/macro_leads_120.rst``), and the
leads and hold figures are the same.

The flow aims ``MACRO_CLOCK_LEADS`` (variance 0.85 ns, cell buffers 0.7 ns, mean banks 0.4 ns) at the
mean of each macro's capture registers. The lead that a check sees is that of its own capture
register, which for the mean banks sits early in the tree, so their seen leads stay under 0.4 ns.
The variance read, release 1.1's worst path (-0.036 ns at 7.5 ns), has +0.603 ns at 133 MHz and +1.436 ns at 120 MHz.

Ports
-----

Port slack at 133 MHz and slow (``make port-slack``, ``release_1_2/port_slack_133.rst``):

::

   Ports                  Budget   Setup, slow  Hold, slow  Setup, fast  Hold, fast
   s_pix_* inputs         3.3 ns   +0.681       +0.726      +2.723       +0.244
   m_pix_* outputs        4.2 ns   +2.339       +0.355      +2.758       +0.134
   m_rec_* outputs        4.2 ns   +2.051       +0.400      +2.661       +0.154
   s_cfg_* inputs         7.5 ns   +3.961       +0.523      +5.905       +0.152
   s_cfg_* outputs        7.5 ns   +5.214       +0.605      +6.415       +0.211
   rst_n                  7.5 ns   +1.034       -           +2.943       -
   cfg_rst_n              15 ns    +8.753       -           +10.489      -

The pixel inputs' worst setup path is ``s_pix_tvalid`` to the gating check of the pixel accept
gate's 66 copies; at 120 MHz it has +1.514 ns (``release_1_2/port_slack_120.rst``).

Power by cell class
-------------------

The power breakdown on sign-off's power tables and activity of each grade (run records Power
breakdown of release 1.2 at 120 MHz and at 133 MHz, ``power_release_1_2.rst`` and
``power_release_1_2_133.rst``, generated by ``scripts/power_breakdown.py`` from the release run's
sign-off folders). Typical corner, the testbench's workload run at the grade's clock, 100% of the
pins annotated. In mW:

==============================================  =========  =========  =========
Class                                           1.1        1.2,       1.2,
                                                           120 MHz    133 MHz
==============================================  =========  =========  =========
clock buffers and inverters                     19.72      21.78      24.21
clock gates                                     3.39       3.75       4.17
registers, ungated (``clk`` and ``cfg_clk``)    27.63      27.60      30.67
registers behind a clock gate                   13.25      13.28      14.76
SRAM macros                                     25.70      25.70      28.56
other buffers and inverters                     6.57       6.52       7.25
logic                                           7.62       7.60       8.44
all                                             103.87     106.23     118.05
clock network (buffers, inverters and gates)    23.10      25.53      28.37
==============================================  =========  =========  =========

Against release 1.1 at 120 MHz, the clock network draws 2.4 mW more, in 6,691 clock buffers and
inverters (6,051) and 1,491 gate copies (1,316): the delay buffers that the balance puts in front
of gates (301 gates after the tree, 167 more in the ECO) and the 175 more gate copies that a fanout
of four leaf buffers to a copy gives. Registers, SRAMs and logic draw what they drew in release
1.1. At 133 MHz every class grows by the clock ratio (1.111), because the same workload runs in
less time (75.4 against 67.9 us): the energy of the workload is 8,011 nJ at both grades.

Each lever, with its figure
---------------------------

- SRAM clock lead by macro (``MACRO_CLOCK_LEADS``): the variance lead as its read's setup check
  sees it went from 0.304 to 0.894 ns, and the variance read at 7.5 ns from -0.036 to +0.603 ns.
  Taken.
- Gate copies of at most four leaf buffers (``CLOCK_GATE_TREE_FANOUT``) with the gates balanced to
  the free registers after the tree (``CLOCK_BALANCE``): the ``clk`` spread on placement estimates
  from 383 ps (release 1.1's clock-tree database) to 222 ps. Taken.
- A first balance that also moved gates to any nearby tree net: 383 to 524 ps, because the moved
  gates loaded those nets. Not taken.
- The gates balanced again in the ECO's first round on extracted parasitics
  (``ECO_CLOCK_BALANCE``): spread at slow after routing from 256 ps (second trial) to 234 ps
  (third trial and this run). Taken.
- Delay cells on input-port hold paths under 0.15 ns in the ECO (``ECO_INPUT_HOLD_MARGIN``): hold at
  fast from +0.062 ns (first trial, under release 1.1's +0.068 ns) to +0.075 (second) and +0.080 ns
  (third trial and this run). Taken.
- Setup repair to 0.3 ns of margin at 7.5 ns, ``ABC_CLOCK_PERIOD_IN_PS`` 7500: the 120 MHz figures
  carry 0.833 ns more slack than the 133 MHz ones (+1.189 against +0.356 ns). Taken.
- Capture registers of the cell buffers at the macro pins: not tried. The cell buffer's read through
  three repeaters is the worst path of both grades.
- RTL: unchanged. No report showed a path that no layout can close.

Own checks
----------

``make signoff-own`` ran in the clone after the two sign-off runs, on their folders. Every own
check passed:

- the floorplan check, 13 of 13 (outline, 55.98% utilization, macros, pins, layers, supply
  connections, scan flops and chains);
- ``scan-shift``: 8 chains of 1,637 to 1,644 flops shifted through in 3,544 cycles of 20 ns on the
  routed netlist;
- ``xstate-sim``: 874 ``clk`` edges from the reset release, none with an unknown control output or
  SRAM pin;
- ``netlist-latency`` on the routed netlist: 512, 112 and 15 cycles;
- ``reports`` at both grades (stage slack, cloned registers, port clocks, clock tree, TopMetal2, SRAM
  pins, SRAM leads, port slack, worst paths): stage tables 0 of 17 stages negative, worst s02 at
  +0.356 ns (133 MHz) and +1.189 ns (120 MHz); no register cloned; every port group within the
  500 ps spread bar; no TopMetal2 shape;
- ``detours``: 0 nets;
- ``views`` and ``views-check`` at both grades: 30 of 30 items, 88 of 88 slacks at the probed ports
  within 0.8 ps of the block's (limit 5 ps), the 133 MHz SDC among them;
- ``lef-pins-check``: 273 pins with 460 shapes and the outline as in release 1.0;
- ``power-report`` at both grades (106.2 and 118.0 mW);
- ``sdc-check`` (4 files match their sources) and ``reset-bounds`` on the routed netlist: ``rst_n``
  at 8.333 and 7.500 ns, ``cfg_rst_n`` at 16.666 and 15.000 ns, each equal to the shortest period
  of the clocks that it reaches;
- ``make spoiled``: each of its 15 entries (floorplan check and plan, scan shift, X-state, netlist
  latency, reports at 120 and 133 MHz, detours, ``views-check`` at 120 and 133 MHz, LEF pins, power
  breakdown at 120 and 133 MHz, SDC check, reset bounds) failed on its spoiled input as it must.

``make signoff`` ended with exit status 0 at 18:29, after 4 h 55 min.

The hand-off views had these sizes: GDS 130.6 MB, LEF 52 kB, netlists 22.5 and 25.4 MB, SPEF
101.9 MB at each corner, SDC 122 kB a mode and grade, Liberty models 221 to 222 kB each.

Reports of this layout, with sign-off's extracted parasitics, are in ``release_1_2/`` (clock tree,
port clocks, SRAM pins and leads, port slack and worst paths at 133 MHz, leads, port slack and worst
paths at 120 MHz, detours) and in ``doc/`` (stage slack and cloned registers at both grades). The
layout picture is ``layout_release_1_2.png``; release 1.1's is ``layout_release_1_1.png``.

Release 1.1 from the release commit
-----------------------------------

``make route FLOW_RELEASE=1.1`` from a clean clone of 15c4185 (8 threads on seven cores, beside the
release run) gave the flow checksums of release 1.1's release run at every stage from synthesis to
fill but global routing::

   1_synth 084fb007   2_1_floorplan 0136857e   2_3_floorplan_tapcell c1d16f6b
   2_4_floorplan_pdn fa69f7d7   3_3_place_gp f10461ff   3_4_place_resized 39b5f68e
   3_5_place_dp cb30df23   4_1_cts 61eec8b9   5_2_route 0eb99cbc   5_3_fillcell a361e553

The global routing database (``5_1_grt``) printed ``1fcd484b`` against release 1.1's ``c10525e2``.
The two files have the same size and differ in 586 bytes, each the same single bit, in records
about 131 bytes apart; the cells, their places and masters, and every net flag that the database's
Python interface reads are equal, and detailed routing from it gives release 1.1's routed database
(``0eb99cbc``). The release 1.2 build shows the same: its global routing checksum differs from the
third trial's, and its routed and final databases are equal to that trial's. The bit was not
identified further. The ECO and sign-off of the 1.1 selection were not run again.

CI
--

``.ci/run`` from a fresh clone of 15c4185 with an empty HOME passed in 16 min 16 s, on seven cores
beside the release run.

Not run or not met
------------------

- The capture registers of the cell buffers sit three repeaters from their macros, and the read of
  ``u_cell_buffer_0`` is the worst path of both grades: at 133 MHz and slow, ``A_DOUT[1]`` leaves
  the macro at 8.392 ns, and three ``sg13g2_buf_8`` wire repeaters add 0.414 ns before the capture
  register's D (+0.356 ns). Placing the capture registers at the macro pins was not tried. Read
  offline on the final layout with sign-off's 133 MHz parasitics: the paths out of the cell
  buffers' ``s02_read_data`` registers have at least +2.255 ns, so the registers could move towards
  the macros; the next worst endpoints elsewhere are the variance read (+0.603 ns) and
  ``u_template_projection/committed_x`` (+0.630 ns), and 21 endpoints outside the cell-buffer reads
  have under 0.7 ns. A move would therefore lift the 133 MHz setup slack to about +0.6 ns at most.
  This is an estimate from the timing graph, not a run.
- Power is reported at the workload only, with activity from a simulation without cell delays, so
  glitch power is left out (as sign-off notes); idle and peak power were not analysed.
- The worst SRAM input pin slew at slow is 0.525 ns (``u_cell_buffer_2/u_macro/A_MEN``), 11.8%
  under the 0.595 ns limit, against 0.436 ns in release 1.1. Its driver is an ``sg13g2_o21ai_1``,
  which the ECO's driver sizing does not touch. The 10% margin holds.
- The global routing database of both builds differs by one flag bit in 586 records from the
  earlier build of the same inputs, while the routed databases are equal; the bit was not
  identified (Release 1.1 from the release commit, above).
- DRC reads the SRAMs as black boxes and does not check density, and LVS reads them as black
  boxes, as in every release.
