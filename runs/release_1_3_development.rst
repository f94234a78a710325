Release 1.3 development runs
============================

Release 1.3 repairs three faults at the bus resets and in the RTL's assertions (Trancoso-TMU design
review, Release 1.3 bus resets, B-1 to B-3). These runs show each new test failing on release 1.2's
RTL and passing on the repaired RTL, and route and sign off the repaired RTL once with the flow of
release 1.2 and one new ECO step. Slacks are in ns at the slow corner in ``func`` unless marked.

The repair
----------

The slave's readies were ``write_ready && core_reset_n`` and ``read_ready && core_reset_n``, where
``core_reset_n`` is the ``cfg_clk`` copy of ``rst_n`` and asserts asynchronously, so ``rst_n`` moved
them between ``cfg_clk`` edges. The request's address, data and direction were loaded at the
handshake edge by a clock gate and multiplexers driven from ``write_accept``, which ``cfg_rst_n``
clears asynchronously through ``write_ready``, so a ``cfg_rst_n`` at that edge could flip the toggle
with half of the request loaded. Now every ``s_cfg_*`` output comes from a register, the request's
address, data and direction load at the edge that raises the ready, and only the toggle, one flop
on the ungated ``cfg_clk``, loads at the handshake. The start decision uses ``settled`` and a new
``free`` register, both cleared by ``cfg_rst_n``, so that reset can only withdraw a start. In
``tmu_regs`` the memory read sequence, the indirect write and MEM_ADDR are cleared by ``rst_n`` at a
``clk`` edge, so no macro pin, acknowledge or response moves between edges. All 22 assertions are
also disabled while ``scan_en`` is high (``tmu_memory_access`` got a ``test_enable`` input for it).
The microarchitecture lists every place where the reset domains meet and how each is treated.

The bench's existing ``handoff_sweep`` needed no change, but the first run of the repaired RTL
stopped on the slave's own assertion ``a_request_free``: a transfer taken while the core is in reset
now makes no request, and the toggles may still differ while the halves are being cleared. The
assertion now excludes that case.

The tests on release 1.2's RTL
------------------------------

The bench of f9daa7e was run on release 1.2's RTL (a clean clone of cd5468e with ``tb/tmu_tb.sv``
and ``design.json`` of f9daa7e, ``signoff run --only lock,design,bench``). Ten runs passed and two
failed, as they must (``release_1_3_development/bench_release_1_2_rtl.txt``)::

   BENCH FAIL cycle 7416 s_cfg outputs changed at 61809.943 ns, 0.833 ns after the last rising cfg_clk edge: awready 1->0 wready 1->0
   BENCH FAIL cycle 12019 THRESHOLD write: ready raised in cycle 12018 fell before the next cfg_clk edge, with rst_n asserted 0.300 ns after it
   BENCH FAIL cycle 12040 THRESHOLD write taken with rst_n asserted 0.300 ns after the ready rose: expected SLVERR data 0, got resp 0 data 00000000
   [344000] %Error: tmu_regs.sv:369: Assertion failed in tmu_tb.dut.u_regs.a_geometry_legal: 'assert' failed.

The first line comes from the existing handoff sweep, which had reached the fault before without a
check that looked. With the watch only printing, the reset under a ready at ``2T - 0.5`` ns also
left the master waiting for a response that never came, as in the failing case of B-1. The last
line is the scan shift of the ``smallest`` run, at its first shift edge.

``make gate-reset`` was run on release 1.2's layout, built by ``make finish`` (the flow of release
1.2, without its ECO) from a clean clone of cd5468e. At both corners the ``clk`` side performed a
read of CONTROL in place of the offered VAR_SEED or THRESHOLD write at many points, and at slow
once a read of 0x010 where 0x014 was offered
(``release_1_3_development/gate_reset_release_1_2.txt``)::

   corner  case       points  not performed  as offered  other
   slow    var_seed      187             89          21     77
   slow    read          112             73          38      1
   fast    var_seed      137             71          38     28

The direction flop took the read side before any address bit did, so no write reached a mixed
address in this layout. The other outcome is a runt pulse: where the gate's enable falls at the
gate's clock edge, the short pulse reaches only some request flops.

On the repaired RTL's routed layout (before the ECO) the same sweeps found no other outcome: 112
points for each case and corner, each either not performed or performed as offered
(``release_1_3_development/gate_reset_repaired_routed.txt``).

The development run
-------------------

The repaired RTL was routed with the flow of release 1.2 from the checkout of b39bdb2 (``make eco``,
flow about 87 minutes and ECO about 70 minutes on 8 cores, beside release 1.2's flow on 6). Sign-off's
parasitics check then found one net, ``u_template_projection/net33048``, whose extracted wires left
one of its nine pins apart, at all three corners. Detailed routing had reported no violation, and
the net was already split in the routed database before the ECO. The ECO therefore gained a last
step (``ECO_OPENS=1``): it extracts the routed wires, lists every net whose resistor network leaves
pins apart (``flow/split_nets.py``), routes those nets again with every other wire kept
(``flow/eco_opens.tcl``), extracts once more and fails if one is still split. On this layout it
listed the one net, routed it again in 9 minutes and left none. The step was run by hand with the
commands of the ECO recipe of d77813b on the ECO's second round, followed by the final views, so
the two ECO rounds were not repeated.

On that layout (33f0ae1), both ``signoff run --record`` configurations ran side by side on 6 cores
each, and the own checks of ``make signoff`` (``make signoff-own``) beside them on 2. Both ended
with SIGNOFF PASS, 29 checks passed in each, DRC with the kit's extra rules (10,788 and 10,123 s)
and LVS (13 of 13) among them, and frozen, rebuilt, levels, faults and record had nothing to judge
(``--record`` wrote the figures to ``signoff.csv``)::

   SIGNOFF PASS trancoso_tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trancoso_tmu_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release run)
     - Development run, 120 MHz
     - 133 MHz
   * - setup slow / typical / fast (``func``)
     - +1.189 / +2.873 / +3.465; +0.356 / +2.040 / +2.632 at 133 MHz
     - +1.421 / +2.819 / +3.459
     - +0.588 / +1.986 / +2.626
   * - hold slow / typical / fast
     - +0.222 / +0.127 / +0.080
     - +0.233 / +0.141 / +0.071
     - the same
   * - ``shift`` setup, slow to fast
     - +6.467 to +8.409
     - +5.853 to +8.163
     - the same
   * - power at the workload, clock network (``make power-report``)
     - 106.2, 25.5 mW; 118.0, 28.4 mW at 133 MHz
     - 105.8, 25.0 mW
     - 117.5, 27.8 mW
   * - ``clk`` insertion at slow, mean (5% to 95% spread)
     - 2.398 ns (234 ps)
     - 2.408 ns (273 ps)
     - the same
   * - worst stage
     - s02 +1.189; +0.356 at 133 MHz
     - s02 +1.421, 0 of 17 negative
     - s02 +0.588, 0 of 17 negative
   * - static IR drop, VDD
     - 0.098%; 0.108% at 133 MHz
     - 0.102%
     - 0.114%
   * - placed cells, standard-cell area, wire
     - 96,682, 1.633 mm2, 4.355 m
     - 96,480, 1.631 mm2, 4.357 m
     - the same

Every own check passed: the floorplan check (13 of 13), ``scan-shift`` (8 chains of 1,640 or 1,641
flops), ``xstate-sim``, ``netlist-latency``, the reports at both grades, ``detours`` (0),
``views`` and ``views-check`` (30 of 30 items, 88 of 88 slacks within 0.7 ps), ``lef-pins-check``
(273 pins with 460 shapes as in release 1.0), the power breakdown at both grades, ``sdc-check``,
``reset-bounds`` and ``gate-reset``, which found no other outcome at 672 points
(``release_1_3_development/gate_reset_final.txt``). ``make spoiled`` then saw every own check fail
on its spoiled input. ``.ci/run`` from a fresh clone of 953f1e0 with an empty HOME passed in
21 min 1 s, beside the sign-off runs.

Left for the release run: one ``make signoff`` from a clean checkout, which builds the ECO step
through the recipe rather than by hand.
