Clock power candidates at the clock-tree stage
==============================================

In release 1.0 the clock network takes 51 of the block's 133 mW (Power breakdown of release 1.0, in
``runs/``). The tree builder used ``sg13g2_buf_8`` for nearly every buffer and clustered the 4,569
split gate copies four to a leaf, and each gate copy switches its clock pin in every cycle while its
enable is on in about 7.5% of them. We judged the ideas against that at the clock-tree stage, each on
its own netlist and activity.

Every candidate starts from the placement of release 1.0 (``3_place.odb`` for tree settings alone,
``3_2_place_iop.odb`` where the gates change, so the pins are release 1.0's) and runs the flow's
clock-tree step with its post-tree repair at 4 threads. Power is ``make power-estimate`` on the
candidate's own ``4_cts.odb``: the workload of the testbench on the netlist written from that
database, typical corner, wire loads estimated from the placement, 100% of the pins (clock pins
included) with activity in every run. Timing is a session per corner on the same estimates, mode
``func``. The breakdown is ``make power-report`` on each estimate. The scripts are those of 7d0eab5, with the
tree settings on the command line. In ``c3`` to ``c6`` a rule on the enable's slack at global
placement stood where ``CLOCK_GATE_DIRECT`` now names the accept gate, and it kept no gate.

Candidates
----------

- ``1.0``: the release 1.0 tree (its own ``4_cts.odb``).
- ``c1``: the gates clustered like registers, 8 to a leaf within 60 um (``-macro_clustering_size 8
  -macro_clustering_max_diameter 60``), buffers as in 1.0.
- ``c2``: ``c1`` with ``sg13g2_buf_2`` at the leaves and ``sg13g2_buf_4`` in the tree.
- ``c3``: gate trees (``CLOCK_GATE_TREE``): a gate whose registers do not fit one group of 5
  within 60 um drives leaves of up to 8 registers on ``sg13g2_buf_2``, one gate copy for up to 8
  leaves within 200 um. Tree as ``c1``. A second run of it (``c5``) gave the same figures.
- ``c4``: ``c3`` with ``sg13g2_buf_4`` at the tree's leaves.
- ``c6``: ``c4`` with repeaters every 200 um instead of 100 um.

.. list-table:: Clock-tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - 1.0
     - c1
     - c2
     - c3
     - c4
     - c6
   * - power, mW (typical, workload)
     - 132.8
     - 124.7
     - 111.3
     - 107.4
     - 102.7
     - 103.1
   * - clock network, mW
     - 52.4
     - 44.5
     - 31.4
     - 27.3
     - 22.7
     - 23.1
   * - clock buffers and inverters, mW (cells)
     - 42.1 (2,977)
     - 34.2 (2,469)
     - 21.3 (2,476)
     - 24.1 (6,173)
     - 19.5 (6,176)
     - 20.0 (6,090)
   * - clock gates, mW (cells)
     - 10.4 (4,569)
     - 10.3 (4,569)
     - 10.1 (4,569)
     - 3.2 (1,276)
     - 3.2 (1,276)
     - 3.2 (1,276)
   * - ``clk`` insertion at slow, mean (5% to 95% spread)
     - 2.562 ns (247 ps)
     - 2.495 ns (145 ps)
     - 3.343 ns (216 ps)
     - 2.674 ns (350 ps)
     - 2.719 ns (357 ps)
     - 2.554 ns (360 ps)
   * - ``clk`` insertion at fast, mean (spread)
     - 1.044 ns (97 ps)
     - 1.015 ns (55 ps)
     - 1.304 ns (77 ps)
     - 1.074 ns (130 ps)
     - 1.090 ns (133 ps)
     - 1.009 ns (132 ps)
   * - clock-pin slew at typical, worst
     - 123.5 ps
     - 123.6 ps
     - 143.5 ps
     - 125.2 ps
     - 114.5 ps
     - 104.2 ps
   * - setup WNS at slow / hold WNS at fast
     - +0.61 / +0.08 ns
     - +0.53 / +0.08 ns
     - +0.33 / +0.08 ns
     - +0.30 / +0.08 ns
     - +0.23 / +0.08 ns
     - +0.03 / +0.08 ns

What the figures say
--------------------

Clustering the gates eight to a leaf saves 500 buffers and 8 mW at no cost in timing. Smaller buffers
throughout (``c2``) save another 13 mW, but the insertion delay grows by 0.85 ns at slow, the 5% derate
of that longer tree and the longer chain at the ``cfg_clk`` port take 0.2 ns of setup, and the
worst clock pin comes to 143.5 ps at typical on the estimates, too close to the 150 ps limit before
routing adds its load.

The gate trees are the larger step. The tree above the gates sees 1,276 gate copies instead of
4,569, so it has 1,370 buffers left at the top level, and the 4,441 ``sg13g2_buf_2`` below the gates
switch only while their gate is enabled (0.7 mW for all of them). The clock gates fall from 10.4 to
3.2 mW. The spread grows from 247 to 350 ps at slow, because the tree builder sees only the gates'
clock pins and the registers below them come one buffer later. Hold is repaired as before.

The cost is in the gating checks. A gate's clock pin now leads its registers by the depth of its
tree, and the enable path loses that lead. The worst path of ``c3``, ``c4`` and ``c6`` is the pixel
accept gate (``u_framing/u_accept_gate``), whose enable comes from ``s_pix_tvalid`` through the 3.3 ns
input budget, so it cannot be repaired inside the block. That gate keeps its split copies in the flow
(``CLOCK_GATE_DIRECT``). The next paths are the SRAM write masks of ``u_mean_even_int`` (+0.38 ns in
``c4``, +0.55 ns in ``c6``, from ``u_regs/indirect_write`` through a chain of ``sg13g2_buf_1``), which
repair can speed up, so the flow of release 1.1 repairs setup to a margin of 0.7 ns
(``SETUP_SLACK_MARGIN``, and the ECO's ``ECO_SETUP_MARGIN``) to keep release 1.0's +0.613 ns.

Repeaters every 200 um (``c6``) cut the insertion by 0.17 ns against ``c4`` for 0.4 mW more, and
give the best clock-pin slew (104 ps, under the 120 ps that leaves room for routing). We took ``c6``
with the accept gate kept split to routing as ``FLOW_RELEASE=1.1``.

Not measured here: the same comparison after routing (the routed run of ``FLOW_RELEASE=1.1`` is
recorded on its own), gate trees with other leaf sizes or spans, and the tree builder's own buffer
choice without a buffer list.
