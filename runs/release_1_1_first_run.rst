Release 1.1, first routed run
=============================

This run took the clock plan of release 1.1 (``FLOW_RELEASE=1.1``, run record Clock power
candidates) from synthesis to GDS, in a clean clone of 7d0eab5 with ``make eco FLOW_RELEASE=1.1
NUM_CORES=8``. The ECO ran with the scripts of ad14360, which add the sizing of SRAM-pin drivers and
clock leaves, and a whole ``signoff run signoff/trancoso_tmu.toml -j 10`` followed, without
``--record``. It is a trial of the flow, not the release run.

The flow reads release 1.0's pins as fixed, splits 292 clock gates into 1,242 copies that drive 4,388
``sg13g2_buf_2`` leaves, keeps the pixel accept gate's 56 direct copies, and builds the tree with
``sg13g2_buf_4`` leaves and repeaters every 200 um. The flow took 52 minutes to the routed database
(detailed routing 20 minutes, against 34 in release 1.0) and the two ECO rounds 33 minutes.

Result
------

The sign-off command ended with SIGNOFF FAIL after 1 h 51 min: 27 checks passed, DRC with the kit's
extra rules (6,671 s, no violation) and LVS among them, and two failed. Electrical failed on one SRAM
output pin (below). Record failed because the run was made without ``--record`` against the figures
of release 1.0 in ``runs/signoff.csv``, and five figures moved by more than 2%, as this release
means them to::

   fail cell_area_um2: 1.6219e+06, recorded as 1.7158e+06 (within 3.43e+04)
   fail power_mw: 103.86, recorded as 133.42 (within 2.67)
   fail setup_slack_ns: 0.79859, recorded as 0.61263 (within 0.167)
   fail timed_endpoints: 64317, recorded as 70823 (within 1.42e+03)
   fail wire_length_um: 4.3797e+06, recorded as 4.5535e+06 (within 9.11e+04)

The timed endpoints fall with the clock gates' gating checks (1,316 gate copies against 4,569). Lock,
frozen, rebuilt, levels and faults had nothing to judge.

.. list-table:: Release 1.0 and this run, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 first run
   * - power at typical, workload activity
     - 133.4 mW
     - 103.9 mW
   * - clock network (buffers, inverters, gates)
     - 52.3 mW (2,979 buffers, 4,569 gates)
     - 23.1 mW (6,051 buffers, 1,316 gates)
   * - registers
     - 41.0 mW
     - 40.9 mW
   * - SRAMs
     - 25.7 mW
     - 25.7 mW
   * - setup WNS, ``func`` slow / typical / fast
     - +0.613 / +2.483 / +3.365 ns
     - +0.799 / +2.537 / +3.398 ns
   * - hold WNS, ``func`` slow / typical / fast
     - +0.214 / +0.132 / +0.068 ns
     - +0.222 / +0.134 / +0.073 ns
   * - setup WNS, ``shift`` slow / typical / fast
     - +5.775 / +7.450 / +8.332 ns
     - +6.000 / +7.504 / +8.365 ns
   * - hold WNS, ``shift`` slow / typical / fast
     - +0.214 / +0.132 / +0.068 ns
     - +0.222 / +0.134 / +0.073 ns
   * - ``clk`` insertion at slow, mean (5% to 95% spread)
     - 2.449 ns (239 ps)
     - 2.412 ns (410 ps)
   * - ``clk`` insertion at fast, mean (spread)
     - 1.040 ns (104 ps)
     - 0.986 ns (149 ps)
   * - port-register spread, ``s_pix``, ``m_pix``, ``m_rec``, ``s_cfg`` (bar 500 ps)
     - 176, 32, 80, 159 ps
     - 368, 19, 96, 218 ps
   * - worst SRAM input pin slew at slow (limit 0.595 ns)
     - 0.582 ns
     - 0.436 ns
   * - LEF pins against release 1.0
     - not applicable
     - 273 pins with 460 shapes identical

The power breakdown of this run is ``make power-report`` on sign-off's tables, and its figures are
those above. The gated registers now sit behind 1,316 gate copies, 7.0 registers a gate on average,
with a mean enable duty of 10.0%.

The one miss
------------

Sign-off's electrical check failed on one pin at slow in both modes::

   u_mean_even_frac/u_macro/A_DOUT[12]    64.000000   68.302124   -4.302121 (VIOLATED)

The SRAM output drives a single wire buffer (``wire36643``) that the repair for long wires placed
about 300 um away. The macro allows 64 fF at slow, about 300 um of wire, and the repair does not
buffer a net that a macro drives, so the ECO's repair saw the pin at its limit (0.06 pF, slack 0.00
in round 1) and left it. The ECO now puts a buffer just outside the macro edge on each SRAM output
whose net carries over 51 fF (``ECO_MACRO_OUTPUT_CAP``, e8bb9b9).

A third ECO round with that step on the run's own second-round database (variant ``eco3``, scripts
of e8bb9b9) buffered 3 SRAM outputs and rerouted 40 nets. ``signoff run --only`` with every layout,
timing and logic check but DRC (19 checks, the netlist's simulations and the RTL checks left out)
passed all 19 on it, electrical 19 of 19 items among them:

.. list-table:: Third ECO round, partial sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - power at typical, workload activity (clock network)
     - 103.9 mW (23.1 mW)
   * - setup WNS ``func`` slow / typical / fast
     - +0.798 / +2.537 / +3.398 ns
   * - hold WNS ``func`` slow / typical / fast
     - +0.222 / +0.134 / +0.076 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 122.5 ps
   * - port-register skew, ``func`` (limit 0.5 ns from the mean)
     - 0.343 ns, against 0.206 ns in release 1.0
   * - static IR drop
     - 0.103%
   * - placed cells, standard-cell area, wire
     - 95,743, 1.622 mm2, 4.380 m (release 1.0: 96,237, 1.716 mm2, 4.554 m)

That run is partial. DRC, the netlist simulations and the own checks were not run on it.

Own checks
----------

On this layout the floorplan check (13 of 13), ``scan-shift``, ``xstate-sim``, ``netlist-latency``
(512, 112 and 15 cycles), ``detours`` (0 nets), ``views``, ``views-check`` (56 of 56 slacks within
5 ps) and ``lef-pins-check`` passed, and ``make reports`` wrote its reports: stage slack 0 of 17
stages negative (worst s02 +0.799 ns), no register cloned. ``make power-report`` wrote the breakdown
above, and ``make spoiled`` (10 minutes) saw every own check fail on its spoiled input, the new
LEF pin and power breakdown cases among them. The checks ran one by one in the clone, not as one
``make signoff-own``.

Not run or not met
------------------

- The lock check had nothing to compare in the clone's folder (N/A), because the locked files sit
  beside the project's own checkout only.
- The clock spread grew from 239 to 410 ps at slow, because the tree builder sees only the gates'
  clock pins and the registers below a gate come one leaf buffer later. Hold was repaired with it,
  and every port group stays under its 500 ps bar.
