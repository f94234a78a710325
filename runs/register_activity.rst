Register activity on the free clock
===================================

The pass controller and its four compare and update lanes are a pipeline of plain registers on the
core clock ``clk``. Per-pass values (phase, threshold, seed) are already loaded through clock gates
when the first beat of a pass reaches their stage, and the framing unit, the template projections
and the phase engine sit almost entirely behind gates. What is left on the free clock are 3,926
registers, 2,144 of them in the lanes and 1,324 in the pass controller itself. In release 1.0 they
draw 27.7 of the block's 133.4 mW at the typical corner with the workload's activity, against
13.3 mW for the 9,185 gated registers (Power breakdown of release 1.0).

For release 1.1 we asked whether some of these registers are clocked in cycles where their value is
not used, so that an enable (a ``tmu_clock_gate`` instance in the RTL, because the flow infers no
gates of its own) would pay. The answer is no. The workload keeps the pass pipeline busy in every
cycle from the first pass to the last, and the registers that really idle add up to 0.58 mW.

Method
------

``scripts/register_activity.py`` reads a power table per instance, the activity per pin and the
netlist, traces the clock network as the power breakdown does, and takes each ``sg13g2_sdfrbpq``
register whose clock pin is reached from ``clk`` without a clock gate. For each it gives the Q toggle
rate per cycle (Q density over 1.2e8) and its power. Registers are grouped by name, with the bit
index, the generate indices and the ``$_DFF...`` suffix of synthesis removed. It was run on two sets
of tables:

- ``c6``, the release 1.1 clock-tree candidate of Clock power candidates at the clock-tree stage
  (``make power-estimate`` on its ``4_cts.odb``, 103.1 mW), from ``build/exp/pw_c6``.
- ``1.0``, the release run of sign-off at the typical corner, the tables behind Power breakdown of
  release 1.0, from ``build/power-report/signoff-release``.

::

  scripts/register_activity.py --table build/exp/pw_c6/instances.tsv \
      --activity build/exp/pw_c6/activity.tsv --netlist build/exp/pw_c6/netlist.v --groups groups_c6.tsv
  scripts/register_activity.py --table build/power-report/signoff-release/power/instances.tsv \
      --activity build/power-report/signoff-release/activity/activity.tcl \
      --netlist build/power-report/signoff-release/layout/final.v --groups groups_1_0.tsv

The clock-pin part, which is what an enable can save, was taken from registers on both sides whose
Q and D never move. On the free clock such a register draws 5.263 uW in ``c6``, and one behind a
gate that is open in under 1% of the cycles draws 0.038 uW, so the clock pin costs 5.2 uW a register
(21.8 fJ an edge). A least-squares fit of internal power against the clock, Q and D densities of all
13,122 registers gives 4.9 uW, close enough. In ``c6`` the leaf buffers that drive only free
registers add 1.4 uW a register, and a gate copy costs 2.5 uW because its own clock pin runs in all
cycles.

Lines from the ``c6`` run:

::

  registers 13122, on the free clk 3926, 27.371 mW
  still on the free clock: 84 registers, 5.263 uW each
  still behind a closed gate: 223 registers, 0.038 uW each
  clock-pin part: 5.225 uW a register, 21.8 fJ an edge
  leaf buffers on free registers only: 379, 4.113 mW for 3020 registers, 1.362 uW a register
  clock gates: 1276, 2.489 uW each on average
  Q below 5% of cycles: 841 registers, 4.304 mW, clock-pin part 4.214 mW
  groups whose mean Q is below 5%: 139 groups, 325 registers, 1.628 mW
  u_pass_control/: 3468 free registers, busy 0.9054 of cycles (u_pass_control/s01_valid$_DFF_PN0_/Q)
    clock-pin part 18.121 mW, leaf buffers 4.712 mW, idle share 2.161 mW

Results
-------

The registers of the pass pipeline toggle in 28% to 30% of the cycles on average, which is what
data that changes from beat to beat gives. A register counts as quiet when its Q toggles in fewer than
5% of the cycles. There are 841 of them, with 4.3 mW.

.. list-table:: Free registers of ``clk`` by unit, run ``c6``
   :header-rows: 1

   * - Unit
     - Registers
     - Q toggles per cycle
     - Power, mW
     - Quiet registers
     - Their power, mW
   * - ``u_pass_control``
     - 1,324
     - 0.282
     - 9.443
     - 256
     - 1.273
   * - ``u_pass_control/g_lane[*].u_compare_lane``
     - 1,220
     - 0.296
     - 8.680
     - 203
     - 1.040
   * - ``u_pass_control/g_lane[*].u_update_lane``
     - 924
     - 0.297
     - 6.577
     - 184
     - 0.973
   * - ``u_score``
     - 93
     - 0.056
     - 0.511
     - 79
     - 0.411
   * - SRAM wrappers (8), read data
     - 224
     - 0.226
     - 1.350
     - 17
     - 0.086
   * - ``u_result_stream``
     - 43
     - 0.343
     - 0.312
     - 6
     - 0.033
   * - ``u_memory_access``
     - 36
     - 0.000
     - 0.184
     - 36
     - 0.184
   * - ``u_phase_engine`` with its two axes
     - 41
     - 0.014
     - 0.201
     - 39
     - 0.190
   * - others (registers, framing, projections, reset)
     - 21
     - 0.001
     - 0.112
     - 21
     - 0.112
   * - all
     - 3,926
     - 0.275
     - 27.371
     - 841
     - 4.304

The groups below hold 565 of the quiet registers and 2.9 mW. Q toggles per cycle is the mean over
the group's bits.

.. list-table:: Largest groups by the power of their quiet registers, run ``c6``
   :header-rows: 1

   * - Register
     - Unit
     - Registers
     - Q toggles per cycle
     - Power, mW
     - Quiet registers
     - Their power, mW
   * - ``m_rec_tdata``
     - ``u_score``
     - 60
     - 0.0011
     - 0.315
     - 60
     - 0.315
   * - ``s10_diff_square``
     - compare lanes
     - 64
     - 0.088
     - 0.371
     - 42
     - 0.224
   * - ``s13_high_square``
     - update lanes
     - 56
     - 0.073
     - 0.320
     - 41
     - 0.219
   * - ``s12_variance_term``
     - update lanes
     - 60
     - 0.105
     - 0.342
     - 34
     - 0.180
   * - ``s13_variance_term``
     - update lanes
     - 60
     - 0.105
     - 0.345
     - 34
     - 0.173
   * - ``s14_variance_scaled``
     - update lanes
     - 64
     - 0.152
     - 0.387
     - 32
     - 0.173
   * - ``indirect_read_data``
     - ``u_memory_access``
     - 32
     - 0.0001
     - 0.167
     - 32
     - 0.167
   * - ``s09_threshold_product``
     - compare lanes
     - 56
     - 0.109
     - 0.316
     - 24
     - 0.126
   * - ``s10_threshold_product``
     - compare lanes
     - 56
     - 0.109
     - 0.317
     - 24
     - 0.120
   * - variance word, 15 copies from ``s02_read_data`` to ``s15_new_variance``
     - pass controller, lanes, ``u_variance``
     - 480
     - 0.108 to 0.122
     - 2.708
     - 223
     - 1.124
   * - ``threshold_held``, ``var_seed_held``, ``shift_held``
     - ``u_pass_control``
     - 19
     - 0.0001
     - 0.098
     - 19
     - 0.098
   * - all other groups
     -
     -
     -
     -
     - 276
     - 1.388

The two sets of tables agree. The registers are the same and both activities come from the same
workload, and only the clock tree differs.

.. list-table:: Both runs
   :header-rows: 1

   * - Figure
     - ``c6``
     - ``1.0``
   * - free registers of ``clk``, power
     - 3,926, 27.371 mW
     - 3,926, 27.685 mW
   * - clock-pin part a register
     - 5.225 uW
     - 5.262 uW
   * - leaf buffers a free register
     - 1.362 uW
     - 1.902 uW
   * - quiet registers, power, clock-pin part
     - 841, 4.304 mW, 4.214 mW
     - 843, 4.420 mW, 4.314 mW
   * - quiet registers with a natural enable
     - 111, 0.580 mW
     - 111, 0.582 mW
   * - pass pipeline gated while no pass runs
     - 2.161 mW
     - 2.351 mW

What the RTL says
-----------------

Most quiet registers are the high bits of words whose low bits change from beat to beat. The
template variance in the workload is small, so the upper bits of each pixel's 8-bit variance stay
at zero as the word moves through its 15 stage copies, and the same holds for the squared
difference, the squared high part and the variance term of the update, and the threshold product.
Each of these words is read by the next stage in each cycle of a pass, and its stage's valid is
the only enable there is. These registers are clocked only in cycles where their value is used.

Three groups are different, because their value is used in only a few cycles.

- ``m_rec_tdata`` carries a record for one cycle per cell and is zero in all other cycles. A
  gate enabled by ``record_due``, the error sends and ``m_rec_tvalid`` (to clear it) would save
  0.31 mW.
- ``indirect_read_data`` already has an enable (``indirect_read_capture``). The PDK has no flop with
  an enable, so synthesis built it as a multiplexer on D and the clock pin still runs. A gate would
  save 0.17 mW.
- ``threshold_held``, ``var_seed_held`` and ``shift_held`` copy the configuration in every cycle and
  are read only when a cell ends. They save 0.10 mW at most, and an enable would also have to keep the
  rule that a pass takes the configuration as held in cycle ``L``.

Together these are 111 registers and 0.58 mW. Less three gate copies, about 0.57 mW is left, 0.6% of
the ``c6`` estimate. The remaining quiet registers are single-bit controls (stage valids,
``pass_start`` and ``last`` flags, counters and slot numbers) and the indices of the lanes'
window, which are read in every cycle or are the enables themselves.

Gating the whole pass pipeline
------------------------------

The stage valids of the pass controller (``s01_valid`` to ``s10_valid``) are high for 0.9054 of
the 9,049 cycles of the workload, with two transitions each. That is one stretch of 8,192 cycles,
the 16 cells at 512 cycles each. A gate on each stage's valid for all 3,468 free registers of the
pass controller and its lanes would stop 18.1 mW of clock pins and 4.7 mW of leaf buffers in the
other 857 cycles, 2.16 mW in ``c6`` (2.35 mW in ``1.0``). It would take at least 55 gate copies at one
copy for 64 registers, 0.14 mW, so about 2.0 mW would be left at the workload.

None of that saving comes from a pass. The first pass cannot start before the first cell has
arrived (512 cycles) and waited the fixed 112 cycles, so at least 624 of the 857 idle cycles are the
filling of the pipeline, and the rest lie before the stream starts and after the last pass. While
cells follow each other at the specified throughput, the pass pipeline uses all its registers in
each cycle. Over a stream of 100 cells the same idle time would be 1.6% of the cycles and the saving
0.38 mW, so the 2 mW is an effect of the workload's short window and not of the design. The
``workload`` run has no gaps between cells, and a system that leaves long gaps would see more.

Conclusion
----------

No RTL change. The largest saving that an enable can give for values that are not used is
0.57 mW, and the only figure over 2 mW, gating the pass pipeline while no pass runs, comes from the
fill and drain of a 16-cell window and vanishes in sustained operation. Neither pays for rerunning
the testbench, coverage, mutants, gate-level simulation, equivalence and the netlist-latency check
on a frozen design with fixed latencies of 112, at most 16 and 512 cycles. The enables of the
three groups above can be taken along if the RTL is opened for another reason.

We also looked at gating quiet bits on their own change (an XOR of D and Q feeding one gate for a
few bits). It could save at most the 3.3 mW of the 643 quiet registers in the pass controller and
lanes, before the gates and comparators. It was not pursued, because those values are used in
every cycle, which bits stay still depends on the wafer's data, and the XOR and its OR tree would
sit ahead of the gate enables on the stage paths of the 16-cycle update.

What was run and what was not
-----------------------------

The script was run on the ``c6`` tables and on the sign-off tables of release 1.0, and it was seen
to stop with an error on a missing power table, a table without its power columns, and an activity
file cut short. The per-register figures rest on one workload of the testbench and the typical
corner, with placement estimates of the wires in ``c6`` and extracted parasitics in ``1.0``. No
variant with the enables was built, so the savings and the gate costs are estimates from the tables,
and their effect on timing and on the clock tree was not checked. The idle cycles were split from
the duty and the transition count of the valids, not from a waveform.
