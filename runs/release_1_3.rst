Release 1.3
===========

Release 1.3 repairs the bus resets and the RTL's assertions in scan shift (Trancoso-TMU design
review, Release 1.3 bus resets, B-1 to B-3; run record Release 1.3 development runs) and signs the
repaired block off at both speed grades, 120 MHz (configuration ``trancoso_tmu``) and 133 MHz
(``trancoso_tmu_133``). The flow is release 1.2's (``FLOW_RELEASE=1.2``, the default) with one ECO
step added after the two rounds (``ECO_OPENS=1``, the default), at the outline, pins, macro placement
and power grid of release 1.0.

The release run was ``make signoff`` from a clean clone of a691632, the release commit, at the
default settings (``NUM_CORES=8`` for the flow and the ECO, ``SIGNOFF_CORES_120`` and
``SIGNOFF_CORES_133`` of 7 each), on the machine's fifteen cores, in two invocations in the same
clone. The first rebuilt the block from synthesis through the two ECO rounds and the reroute of
split nets to GDS and started the two sign-off runs (``signoff run signoff/trancoso_tmu.toml -j 7
--record`` and ``signoff run signoff/trancoso_tmu_133.toml -j 7 --record``) side by side. At 09:51
two ``signoff run --release`` runs were started beside them, and the kernel's out-of-memory killer
then ended both sign-off runs (09:54 and 09:58, each at about 8 GB) and one of the ``--release``
runs (10:05). ``make signoff`` went on to its own checks and was stopped at 10:17; nothing of that
first sign-off is used here. The second ``make signoff``, started at 10:18 in the same clone with
the sign-off and own-check folders removed and nothing else running beside it, found the layout up
to date (the flow re-merged the base variant's GDS, which the ECO does not read; the final database
and GDS kept their files of 09:18 and 09:23) and ran the two sign-off runs side by side. At 12:24,
with both runs past every check but the last decks of DRC, the ``make`` process was ended so that
the own checks could run beside that DRC: the two
sign-off runs went on to their verdicts, and ``make signoff-own``, the command that ``make signoff``
runs after them, was started in the same clone at 12:24. The power breakdowns and the layout picture
were made from the same folders while the own checks ran.

=========================================  ============  ==========
Step                                       Started, UTC  Took
=========================================  ============  ==========
flow, synthesis to GDS                     07:14         63 min
ECO, two rounds, split nets, and GDS       08:18         65 min
both ``signoff run --record``              10:18         3 h 7 min
own checks (``make signoff-own``)          12:24         1 h 42 min
=========================================  ============  ==========

The databases equal the development run's by SHA-256 at synthesis, placement, clock tree and
detailed routing, but not at global routing, whose database differs as in the release runs of 1.1
and 1.2 while the routed database built from it is equal (``d81026f6`` for ``5_route``). The ECO's two rounds gave the
development run's databases too (``5_4_eco1`` ``d85d6d06``, ``5_4_eco2`` ``326870d2``, SHA-256), and
the new step, run here through the ECO recipe for the first time, listed the same net,
``u_template_projection/net33048``, routed it again in 9 minutes and left no net split. The final
database (``e15a2459``) equals the development run's, so the release run rebuilt that layout bit for
bit. The GDS differs from the development run's only in the dates of its library and cell headers
(1 BGNLIB and 519 BGNSTR records of 12,179,678).

Result
------

Both sign-off runs ended with **SIGNOFF PASS**, each with 29 checks passed and frozen, rebuilt,
levels, faults and record with nothing to judge (the configuration freezes nothing, lists no rebuilt
view, no hardened block and no fault; ``--record`` wrote 16 figures to ``runs/signoff.csv`` without
comparing them)::

   SIGNOFF PASS trancoso_tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trancoso_tmu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone sat beside the locked files, so lock compared them and passed in both runs. Among the
checks: DRC with the kit's extra rules (862 rules, no violation; SRAMs as black boxes, density not
checked; 11,190 and 11,121 s), LVS (13 of 13 items; 449,299 instances, 96,817 nets, 273 ports),
antenna (0 nets), routing (0 violations, opens or shorts of 96,206 signal nets), parasitics,
equivalence with the synthesized netlist (13,123 registers) and with the RTL (149 outputs, 13,175
next states), the gate-level bench (24 of 24, the synthesized and the final netlist, each run from
three random starts and all ones), the bench (12 runs, ``smallest`` with the scan shift before it),
coverage (99.8% of lines, 99.8% of branches), mutants (28 of 30, control 19 of 20) and goals (512,
112 and 15 cycles). The bench ran at 8.334 ns in the 120 MHz run and at 7.5 ns in the 133 MHz run.

Slacks in ns, from the two sign-off reports' figures, each the worst of the register, SRAM and
output-port checks at its corner (at fast the worst setup path is an output, ``m_rec_tdata[55]``).
``shift`` is the same mode at both grades.

========  =====  =======  =======  =======  =======  =======  =======
Grade     Mode   Setup    Setup    Setup    Hold     Hold     Hold
                 slow     typical  fast     slow     typical  fast
========  =====  =======  =======  =======  =======  =======  =======
133 MHz   func   +0.588   +1.986   +2.626   +0.233   +0.141   +0.071
120 MHz   func   +1.421   +2.819   +3.459   +0.233   +0.141   +0.071
both      shift  +5.853   +7.336   +8.163   +0.233   +0.141   +0.071
========  =====  =======  =======  =======  =======  =======  =======

Worst setup path at slow at both grades: ``u_variance/u_macro/A_DOUT[9]`` to
``u_variance/s02_read_data[9]`` (release 1.2: the read of ``u_cell_buffer_0``). Worst hold at fast:
``u_score/m_rec_tvalid`` to the scan input of ``u_score/score[6]``. The worst ``shift`` setup path
is ``s_cfg_wvalid`` to ``u_axil_slave/bus_request_address[9]``, the request's address load that the
repair moved to the edge that raises the ready (release 1.2: +6.467 ns).

.. list-table:: Release 1.2 and release 1.3, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.2, 120 / 133 MHz
     - Release 1.3, 120 MHz
     - Release 1.3, 133 MHz
   * - power at typical, workload activity
     - 106.2 / 118.0 mW
     - 105.8 mW (target 113 mW)
     - 117.5 mW (reported)
   * - clock network: buffers, inverters and gates
     - 25.5 / 28.4 mW
     - 25.0 mW (target 36 mW)
     - 27.8 mW
   * - setup WNS, ``func`` slow / typical / fast
     - +1.189 / +2.873 / +3.465; +0.356 / +2.040 / +2.632 ns
     - +1.421 / +2.819 / +3.459 ns
     - +0.588 / +1.986 / +2.626 ns
   * - hold WNS, ``func`` slow / typical / fast
     - +0.222 / +0.127 / +0.080 ns
     - +0.233 / +0.141 / +0.071 ns
     - the same
   * - clock-pin slew at typical (limit 150 ps)
     - 104.7 ps, 0 of 13,123 pins over
     - 105.4 ps, 0 of 13,124 pins over
     - the same
   * - port-register skew, ``func``, slow (limit 0.5 ns from the mean)
     - 0.125 ns ``clk``, 0.040 ns ``cfg_clk``
     - 0.207 ns ``clk``, 0.071 ns ``cfg_clk``
     - the same
   * - slew, capacitance and fanout misses
     - 0 at every corner in both modes
     - 0 at every corner in both modes
     - the same
   * - worst SRAM input pin slew at slow (limit 0.595 ns)
     - 0.525 ns
     - 0.538 ns (``u_cell_buffer_2/u_macro/A_DIN[14]``)
     - the same
   * - worst SRAM output load at slow (limit 64 fF)
     - 47.6 fF
     - 43.8 fF
     - the same
   * - static IR drop, VDD / VSS
     - 0.098% / 0.090%; 0.108% / 0.099%
     - 0.102% / 0.092%
     - 0.114% / 0.102%
   * - placed cells, standard-cell area, routed wire
     - 96,682, 1.633 mm2, 4.355 m
     - 96,480, 1.631 mm2, 4.357 m
     - the same layout
   * - synthesized cells (without buffers and ties)
     - 74,170 (69,802)
     - 74,200 (69,862)
     - the same
   * - timed endpoints
     - 64,667
     - 64,608
     - 64,608

``runs/signoff.csv`` after the run, against release 1.2 (the figures that moved)::

   trancoso_tmu      cell_area_um2     1.63321e+06  ->  1.63122e+06
   trancoso_tmu      hold_slack_ns     0.079825     ->  0.071068
   trancoso_tmu      power_mw          106.234      ->  105.787
   trancoso_tmu      setup_slack_ns    1.1893       ->  1.42147
   trancoso_tmu      synth_cells       74170        ->  74200
   trancoso_tmu      timed_endpoints   64667        ->  64608
   trancoso_tmu      wire_length_um    4.3549e+06   ->  4.35736e+06
   trancoso_tmu_133  power_mw          118.045      ->  117.549
   trancoso_tmu_133  setup_slack_ns    0.356297     ->  0.588473

and at 133 MHz the same moves of area, hold, cells, endpoints and wire as at 120 MHz.

Hold at fast fell from +0.080 to +0.071 ns, above release 1.0's +0.068 ns, on a path inside the
score unit; the ECO's hold margin for input ports (0.15 ns) does not apply to it. The RTL changed
only in the slave and the register block (the assertions are not synthesized), so the 30 more
synthesized cells and the 59 fewer timed endpoints are theirs; the endpoints were not compared one
by one.

Clock tree
----------

From ``make reports`` at both grades on the final layout with sign-off's extracted parasitics
(``release_1_3/clock_tree_120.rst``, ``release_1_3/port_clocks_120.rst``). The tree is the same at
both grades. Late arrival at the register clock pins, ``func``, with the 5% derate, in ns; spread is
the 95th less the 5th percentile, skew the largest less the smallest arrival.

===========  =======  ======  ======  ======  ===========  ==========
Clock        Corner   Mean    5%      95%     Spread (ps)  Skew (ps)
===========  =======  ======  ======  ======  ===========  ==========
``clk``      slow     2.408   2.288   2.561   273          1,313
``clk``      fast     0.985   0.940   1.044   104          524
``cfg_clk``  slow     2.418   2.342   2.475   133          138
``cfg_clk``  fast     1.009   0.974   1.031   57           59
===========  =======  ======  ======  ======  ===========  ==========

Release 1.2 had 2.398 ns mean and 234 ps spread at slow, 0.982 ns and 85 ps at fast, and
``cfg_clk`` 2.436 and 1.017 ns with 81 and 30 ps. The ``cfg_clk`` registers are 92 (release 1.2:
91; the slave's new ``free`` register), and their earliest arrival at slow is 2.339 ns against
2.391, which widens their spread within the 500 ps bar. Clock cells on the
way to the register clock pins: 1,467 gate copies (45,249 um2) and 6,030 buffers and inverters
(67,189 um2), against 1,491 and 6,161 in release 1.2. Port groups spread 126, 101, 189 and 138 ps at
slow (pixel inputs, pixel outputs, record outputs, bus; bar 500 ps).

Ports
-----

Port slack at 133 MHz (``make port-slack``, ``release_1_3/port_slack_133.rst``), in ns:

::

   Ports                  Budget   Setup, slow  Hold, slow  Setup, fast  Hold, fast
   s_pix_* inputs         3.3 ns   +0.601       +0.627      +2.698       +0.241
   m_pix_* outputs        4.2 ns   +2.326       +0.375      +2.803       +0.102
   m_rec_* outputs        4.2 ns   +2.046       +0.445      +2.668       +0.120
   s_cfg_* inputs         7.5 ns   +3.331       +0.521      +5.658       +0.153
   s_cfg_* outputs        7.5 ns   +5.022       +0.512      +6.351       +0.197
   rst_n                  7.5 ns   +1.152       -           +2.939       -
   cfg_rst_n              15 ns    +8.744       -           +10.492      -

At 120 MHz each setup figure is 0.833 ns larger (``release_1_3/port_slack_120.rst``).

SRAM clock leads
----------------

``make macro-leads`` at ``GRADE=133`` (``release_1_3/macro_leads_133.rst``), slow corner, in ns:

::

   Macro                    Lead seen  Read setup  Input setup  Input hold (fast)  Read hold (fast)
   u_cell_buffer_0/u_macro  0.543      0.717       3.406        0.117              1.813
   u_cell_buffer_1/u_macro  0.490      0.608       3.718        0.148              1.867
   u_cell_buffer_2/u_macro  0.484      0.659       3.901        0.195              1.866
   u_mean_even_frac/u_macro 0.240      1.039       1.248        0.304              1.531
   u_mean_even_int/u_macro  0.431      1.097       1.266        0.244              1.614
   u_mean_odd_frac/u_macro  0.465      1.562       2.209        0.220              1.562
   u_mean_odd_int/u_macro   0.135      1.426       1.856        0.081              1.649
   u_variance/u_macro       0.856      0.588       0.893        0.230              1.885

The cell buffers' read, release 1.2's worst path (+0.356 ns at 133 MHz), has +0.608 ns at least.

Power by cell class
-------------------

The power breakdown on sign-off's power tables and activity of each grade (run records Power
breakdown of release 1.3 at 120 MHz and at 133 MHz, ``power_release_1_3.rst`` and
``power_release_1_3_133.rst``, generated by ``scripts/power_breakdown.py`` from the release run's
sign-off folders). Typical corner, the testbench's workload run at the grade's clock, 100% of the
pins annotated. In mW:

==============================================  =========  =========  =========
Class                                           1.2,       1.3,       1.3,
                                                120 MHz    120 MHz    133 MHz
==============================================  =========  =========  =========
clock buffers and inverters                     21.78      21.32      23.69
clock gates                                     3.75       3.68       4.09
registers, ungated (``clk`` and ``cfg_clk``)    27.60      27.62      30.69
registers behind a clock gate                   13.28      13.25      14.72
SRAM macros                                     25.70      25.70      28.56
other buffers and inverters                     6.52       6.55       7.28
logic                                           7.60       7.67       8.52
all                                             106.23     105.79     117.55
clock network (buffers, inverters and gates)    25.53      25.00      27.78
==============================================  =========  =========  =========

The clock network draws 0.5 mW less than in release 1.2, in 6,515 clock buffers and inverters
(6,691) and 1,467 gate copies (1,491). Registers, SRAMs and logic draw what they drew in release
1.2.

Own checks
----------

``make signoff-own`` ran in the clone on the two sign-off runs' folders, beside their last DRC decks.
Every own check passed:

- the floorplan check, 13 of 13 (outline, 56.02% utilization, macros, pins, layers, supply
  connections, scan flops and chains);
- ``scan-shift``: 8 chains of 1,640 or 1,641 flops shifted through in 3,538 cycles of 20 ns on the
  routed netlist;
- ``xstate-sim``: 874 ``clk`` edges from the reset release, none with an unknown control output or
  SRAM pin;
- ``netlist-latency`` on the routed netlist: 512, 112 and 15 cycles;
- ``reports`` at both grades: stage tables 0 of 17 stages negative, worst s02 at +0.588 ns (133 MHz)
  and +1.421 ns (120 MHz); no register cloned; every port group within the 500 ps spread bar; no
  TopMetal2 shape;
- ``detours``: 0 nets;
- ``views`` and ``views-check`` at both grades: 30 of 30 items, 88 of 88 slacks at the probed ports
  within 0.7 ps of the block's (limit 5 ps);
- ``lef-pins-check``: 273 pins with 460 shapes and the outline as in release 1.0;
- ``power-report`` at both grades (105.8 and 117.5 mW);
- ``sdc-check`` (4 files match their sources) and ``reset-bounds`` on the routed netlist: ``rst_n`` at 8.333 and 7.500 ns,
  ``cfg_rst_n`` at 16.666 and 15.000 ns;
- ``gate-reset``: 672 points at slow and fast (a VAR_SEED write, a THRESHOLD write and a read,
  112 points each), every one either not performed or performed as offered
  (``release_1_3/gate_reset.txt``);
- ``make spoiled``: each of its entries failed on its spoiled input as it must.

``make signoff-own`` ended with exit status 0 at 14:07, after 1 h 42 min, the first hour of it beside
the DRC.

``signoff run --release`` was not run on release 1.3's layout: the two started beside the first
sign-off ran out of memory with it (one was killed by the kernel, the other stopped), and there was
no time for them after the own checks. The ``--record`` runs above are the sign-off.

The hand-off views had these sizes: GDS 130.5 MB, LEF 52 kB, netlists 22.5 and 25.4 MB, SPEF
101.8 to 101.9 MB at each corner, SDC 123 kB a mode and grade, Liberty models 221 to 222 kB each.

Reports of this layout, with sign-off's extracted parasitics, are in ``release_1_3/`` (clock tree,
port clocks, port slack, SRAM leads and worst paths at 120 MHz; port slack, SRAM pins, SRAM leads
and worst paths at 133 MHz; detours; the gate-level reset sweep) and in ``doc/`` (stage slack and
cloned registers at both grades). Each equals the development run's report byte for byte, but for
the run time that the detour report prints, and the gate-level reset sweep gave the development
run's table. The layout picture is ``layout.png``;
release 1.2's is ``layout_release_1_2.png``.

ECO scripts of earlier layouts
------------------------------

Release 1.3's layout is built by the flow of release 1.2 with the one step added. No ECO script or
metal patch of release 1.2 fell out of use, and none was written for release 1.3 outside the flow.

Not run or not met
------------------

- ``make gate-reset`` annotates delays on about 1,600 cells around the bus (the slave, the
  registers, both reset synchronizers and their clock trees), with every other cell at zero delay,
  and Icarus does not model metastability. The ``rst_n`` resets under a ready are swept at five
  offsets in the RTL bench, not on the netlist.
- The bench's own acceptance check still allows the fourth ``cfg_clk`` edge after a release; only
  the reset under a ready holds its reads to the fifth.
- The open items of release 1.2 remain: the cell buffers' capture registers sit three repeaters
  from their macros (no longer the worst path); power is analysed at the workload only, with
  activity from a simulation without cell delays; the SRAMs are black boxes in DRC and LVS; the
  command does not check density.
