Release 1.2 development runs
============================

Release 1.2 signs one layout off at two grades, the specification's 120 MHz and 133 MHz (``clk``
7.5 ns). These runs found what limits the faster grade on release 1.1's layout, tried the fixes at
the clock-tree stage and then routed the block twice with the flow of release 1.2
(``FLOW_RELEASE=1.2``). Slacks are in ns at the slow corner in ``func`` unless marked.

Release 1.1's layout at 7.5 ns
------------------------------

Release 1.1's final layout with sign-off's extracted parasitics, timed with ``func_133.sdc``
(``signoff run signoff/trancoso_tmu_133.toml --only timing`` and the reports at ``GRADE=133``). One
endpoint of 28,035 misses: the variance read path, from the macro's ``A_DOUT`` through two
repeaters to ``u_variance/s02_read_data``, at -0.036 ns. Every other endpoint has at least +0.03 ns,
and hold is unchanged (+0.075 ns at fast). The SRAM leads as the setup check of the worst read path
sees them (``make macro-leads``)::

   Macro                    Lead seen  Read setup  Input setup  Input hold (fast)  Read hold (fast)
   u_cell_buffer_0/u_macro  0.182      0.357       3.588        0.101              1.941
   u_cell_buffer_1/u_macro  0.155      0.290       3.487        0.094              1.963
   u_cell_buffer_2/u_macro  0.283      0.438       3.710        0.086              1.933
   u_mean_even_frac/u_macro 0.081      0.528       0.767        0.279              1.673
   u_mean_even_int/u_macro  0.130      0.958       0.178        0.114              1.601
   u_mean_odd_frac/u_macro  0.297      1.342       1.433        0.247              1.617
   u_mean_odd_int/u_macro   0.194      1.503       0.628        0.094              1.583
   u_variance/u_macro       0.304      -0.036      1.053        0.092              2.085

A lead moves slack from the macro's inputs to its reads, and every read holds by at least 1.58 ns
at fast. The variance and the cell buffers have inputs to spare, so their leads were raised to
0.85 and 0.7 ns (``MACRO_CLOCK_LEADS``, as the flow aims them at the mean of the capture
registers). The mean banks keep 0.4 ns, since the setup of their inputs (+0.18 ns on
``u_mean_even_int``) binds as much as their reads, and a later clock there would cost input hold at
fast.

The clock spread of release 1.1 (410 ps from 5% to 95% at slow) comes from the gates. Classified by
the cells between the ``clk`` port and each register, the 3,926 free registers arrive within 105 ps
(mean 2.345 ns), while a gate's registers arrive after the gate's clock pin by the gate's delay and
that of its leaf buffers, both growing with the number of leaf buffers that the gate copy drives::

   Leaf buffers  Gate copies  Gate delay  Leaf delay  Registers' mean
   0             74           0.212       0.001       2.086
   2             329          0.247       0.173       2.289
   4             351          0.331       0.218       2.437
   8             69           0.417       0.285       2.562

The gates' clock pins themselves arrive at 1.86 to 1.90 ns on average in every group, with a
standard deviation of 30 to 100 ps. Release 1.2 therefore lets a gate copy drive four leaf buffers at most
(``CLOCK_GATE_TREE_FANOUT``) and, after the tree, moves each gate whose registers miss the free
registers' mean by more than 60 ps (``CLOCK_BALANCE``): an early one gets one or two
``sg13g2_buf_1`` in front of its clock pin, and a late one moves to the net above its leaf buffer
where that brings it closer. On release 1.1's clock-tree database with placement estimates the
balance alone took the spread from 383 to 333 ps. A first version that also moved gates to any
nearby tree net made it worse (524 ps), because the moved gates loaded those nets and delayed the
free registers below them.

The pixel accept gate's enable from ``s_pix_tvalid`` has +0.143 ns at 7.5 ns (``make port-slack``),
and every other port group at least +2.0 ns.

First routed trial
------------------

The flow of release 1.2 at 9b9cd58, from synthesis in a build folder of its own (``make eco
FLOW_RELEASE=1.2``, 8 threads). Synthesis at ``ABC_CLOCK_PERIOD_IN_PS`` 7500 gave the same netlist
area as release 1.1's (1,902,626 um2). After global placement the 311 gates became 65 split copies
and 291 gate trees with 1,115 more copies and 4,371 leaf buffers, four at most to a copy. The clock
tree step printed::

   Gate balance clk: 1483 gates, error to the free registers 5% -0.233, 95% 0.163 ns before,
     5% -0.083, 95% 0.162 ns after; 86 moved up a level, 301 delayed; free registers at 2.449 ns
   Macro clock u_cell_buffer_0/u_macro: ... lead 0.761 ns
   Macro clock u_mean_even_int/u_macro: ... lead 0.329 ns
   Macro clock u_variance/u_macro: ... lead 0.894 ns
   cfg_clk: 12 buffers at the port, mean arrival 2.475 ns against clk 2.473 ns

On placement estimates the registers' clock arrival at slow spread 222 ps from 5% to 95%, against
383 ps for release 1.1's clock-tree database timed the same way. A first tree step had hung
``u_mean_even_int``'s clock on a gate's delay buffer (lead -0.092 ns); the macro branches now leave
those buffers out. After global routing the flow's worst setup slack was +0.23 ns, detailed routing
ended with 0 violations and 4.344 m of wire, and the ECO's two rounds ended at +0.24 ns setup and
+0.07 ns hold in the flow's view.

``signoff run --only timing`` at both grades passed (slacks in ns)::

   Grade    Mode   Setup slow/typ/fast       Hold slow/typ/fast
   133 MHz  func   +0.351 +2.024 +2.631      +0.224 +0.128 +0.062
   120 MHz  func   +1.184 +2.857 +3.464      +0.224 +0.128 +0.062
   both     shift  +6.465 +7.703 +8.408      +0.224 +0.128 +0.062

Hold at fast came out under release 1.1's +0.068 ns target, on one path: ``scan_in[5]`` into the
scan input of ``u_axil_slave/bus_request_address[5]``, a ``cfg_clk`` register, with 0.20 ns of
uncertainty between the clocks. The ECO had held it at +0.12 ns. The port budgets count from a
register clock pin near the mean arrival, and each session picks that pin from its own parasitics:
sign-off's pick arrived at 0.887 ns at fast, the ECO's at 0.95 ns. The ECO now gives every hold path
from an input port under 0.15 ns (the 0.08 ns hold margin plus ``ECO_INPUT_HOLD_MARGIN`` of
0.07 ns) a ``sg13g2_dlygate4sd1_1`` at its endpoint, where the endpoint has at least 1 ns of setup
slack. Offline on this layout that chose 26 endpoints and took ``scan_in[5]`` to +0.24 ns in the
ECO's view.

Second routed trial
-------------------

The ECO again from the same routed database, at 488ce8e. Round 1 put delay cells on 24 input hold
paths and round 2 on 4. The 133 MHz configuration ran every check but DRC and record, and the
120 MHz configuration its timing, power, IR drop and size checks:

- 133 MHz: 28 checks passed and frozen, rebuilt, levels and faults had nothing to judge, LVS (13 of
  13), antenna, equivalence, gate-level simulation, mutants (96.7%) and coverage among them. DRC ran
  on its own afterwards (``--only drc``, with the kit's extra rules, 7,497 s) and passed 3 of 3
  items. Setup
  +0.352, +2.026 and +2.632 ns at slow, typical and fast, hold +0.220, +0.124 and +0.075 ns. Power
  117.6 mW at the 7.5 ns workload, 0.125% IR drop.
- 120 MHz: setup +1.185, +2.859 and +3.465 ns, the same hold. Power 105.9 mW, of which the clock
  network (buffers, inverters and gates) 25.2 mW, and 0.113% IR drop. Its goals check failed because
  a run without the bench measures none of the figures that the goals name.
- 96,501 placed cells, 1.632 mm2 of standard cells and 4.353 m of wire, against 95,723, 1.622 mm2
  and 4.380 m in release 1.1. Clock-pin slew at typical 104.9 ps, port-register skew 0.136 ns.

The stage table at 133 MHz had no negative stage (worst s02, +0.352 ns, the read of
``u_cell_buffer_0`` through three repeaters), and no register is cloned. The clock tree at slow
spread 256 ps from 5% to 95% (mean 2.395 ns) and 96 ps at fast (mean 0.982 ns), just over the
250 ps wanted. Classified on sign-off's parasitics, the free registers spread 146 ps around
2.359 ns, and the registers below undelayed gates 283 ps around 2.417 ns, so routing left the gated
registers about 0.06 ns later than the estimates had. The ECO's first round now balances the gates
again on the extracted parasitics (``ECO_CLOCK_BALANCE``). Offline on this layout that delayed 181
gates and moved 25, and took the spread in the ECO's view from 253 to 234 ps. Most late gates
cannot move up a level, because the net above their leaf buffer already drives eight loads.

Third routed trial
------------------

The ECO again from the same routed database, at 909d339, with the gates balanced once more in its
first round::

   Gate balance clk: 1483 gates, error to the free registers 5% -0.090, 95% 0.182 ns before,
     5% -0.047, 95% 0.182 ns after; 26 moved up a level, 167 delayed; free registers at 2.359 ns

The rounds put delay cells on 24 and 16 input hold paths. Both configurations ran their timing,
power and IR checks (``--only timing,power,ir``), and every check passed (slacks in ns)::

   Grade    Mode   Setup slow/typ/fast       Hold slow/typ/fast
   133 MHz  func   +0.356 +2.040 +2.632      +0.222 +0.127 +0.080
   120 MHz  func   +1.189 +2.873 +3.465      +0.222 +0.127 +0.080
   both     shift  +6.467 +7.705 +8.409      +0.222 +0.127 +0.080

   Grade    Power     Clock network  IR drop   Clock-pin slew (typ)  Port skew
   133 MHz  118.0 mW  28.4 mW        0.108%    104.7 ps              0.125 ns
   120 MHz  106.2 mW  25.5 mW        0.098%    104.7 ps              0.125 ns

Against release 1.1 at 120 MHz, power rose 2.3 mW: 2.1 mW in the clock buffers (6,691 against
6,051, the delay buffers in front of gates among them) and 0.4 mW in the 1,491 gate copies (1,316).
The clock tree report gives, over the flops and the 13 lockup latches::

   Corner  Mean   5%     95%    Spread (5% to 95%)  Skew (largest less smallest)
   slow    2.398  2.297  2.532  234 ps              1,228 ps
   fast    0.982  0.945  1.030  85 ps               492 ps

Over the 13,031 flops alone the arrivals at slow run from 2.106 to 2.644 ns (538 ps, against 970 ps
in release 1.1). The largest skew figures come from the lockup latches, and among the flops from the
registers below the few late gates that cannot move up a level. The port groups spread 178, 77, 29
and 84 ps (pixel inputs, pixel outputs, record outputs, bus). The stage tables at both grades have
no negative stage, the worst being s02 at +0.356 ns (133 MHz) and +1.189 ns (120 MHz), and no
register is cloned.

The SRAM leads as the checks see them at 133 MHz (``make macro-leads``; read and input setup at
slow, hold at fast)::

   Macro                    Lead seen  Read setup  Input setup  Input hold  Read hold
   u_cell_buffer_0/u_macro  0.623      0.356       3.169        0.098       1.794
   u_cell_buffer_1/u_macro  0.590      0.732       3.337        0.232       1.813
   u_cell_buffer_2/u_macro  0.545      0.696       3.193        0.185       1.829
   u_mean_even_frac/u_macro 0.083      0.710       1.471        0.303       1.509
   u_mean_even_int/u_macro  0.041      0.890       1.863        0.111       1.599
   u_mean_odd_frac/u_macro  0.259      1.533       1.726        0.206       1.613
   u_mean_odd_int/u_macro   0.126      1.451       2.059        0.088       1.655
   u_variance/u_macro       0.894      0.603       2.100        0.239       1.869

The variance read went from -0.036 to +0.603 ns. The lead that a check sees is that of its own
capture register, which for the mean banks sits early in the tree, so their seen leads (0.04 to
0.26 ns) stay under the 0.4 ns that the flow aims at the mean of the capture registers. Port slack
at 133 MHz and slow (``make port-slack``): pixel inputs +0.681 ns (the accept gate's enable, whose
copies now sit behind the balancing's delay buffers), pixel outputs +2.339, record outputs +2.051,
bus inputs +3.961 and outputs +5.214 ns; hold at fast at least +0.134 ns (pixel outputs; +0.355 ns
is the pixel outputs' hold at slow, which an earlier version of this record gave as the fast figure). The worst SRAM input pin
at slow is ``u_cell_buffer_2``'s ``A_MEN`` at 0.525 ns, 11.8% under the 0.595 ns limit, driven by an
``sg13g2_o21ai_1`` that the ECO's driver sizing does not touch (release 1.1: 0.436 ns).

The own checks ran on this layout too and passed: the floorplan check, ``scan-shift`` (8 chains of
1,637 to 1,644 flops, 3,544 cycles), ``xstate-sim``, ``netlist-latency`` (512, 112 and 15 cycles),
``detours`` (0 nets), ``reset-bounds`` on the routed netlist at both grades, ``views`` and
``views-check`` (30 of 30 items, 88 of 88 slacks within 0.8 ps, the 133 MHz SDC among them) and
``lef-pins-check`` (273 pins with 460 shapes as in release 1.0), and ``make spoiled`` passed, each
check failing on its spoiled input at both grades where it takes the grade (with the sign-off
folders of the third trial's timing, power and IR runs). Open after these runs: DRC, LVS and the
other checks of the whole sign-off run were run on the second trial only, and the capture registers
of the cell buffers sit three repeaters from their macros. The latter is the 133 MHz grade's worst
path (+0.356 ns), and placing them at the macro pins was not tried.

Release 1.1 from the release 1.2 flow
-------------------------------------

``make route FLOW_RELEASE=1.1`` from a clean clone of b5a5bf0, which already held the release 1.2
flow, on 8 threads, gave the flow checksums of release 1.1's release run at every stage::

   1_synth 084fb007   2_1_floorplan 0136857e   2_3_floorplan_tapcell c1d16f6b
   2_4_floorplan_pdn fa69f7d7   3_3_place_gp f10461ff   3_4_place_resized 39b5f68e
   3_5_place_dp cb30df23   4_1_cts 61eec8b9   5_1_grt c10525e2   5_2_route 0eb99cbc
   5_3_fillcell a361e553
