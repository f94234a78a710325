Clock tree and global route probe
=================================

To see what the next stages hold, the placed design of commit f92329c (before the supply hook) was
taken through the stock ORFS clock tree with the project's post-tree hook (SDC read again with
propagated clocks, one round of timing repair) and through global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
     - Cells
   * - after the tree, before repair
     - -0.859
     - -54.27
     - -3.457
     - 578
     - 90,825
   * - global route, after repair
     - -0.097
     - -0.146
     - -0.049
     - 3 more
     - 93,665

Global routing has no overflow (Metal2 58%, Metal3 53%, Metal4 18%, Metal5 15%, 6.48 m of wire).
The tree is the problem to solve next. Its insertion delay reaches 4.72 ns, and the skew between
ordinary registers and the clock-gate cells is 2.5 ns::

    Clock clk
       4.72 source latency u_regs/cfg_enable$_DFF_PN0_/CLK ^
      -2.39 target latency u_framing/u_accept_gate/u_cell/CLK ^
       2.52 setup skew

The 311 clock gates sit at the top of the stock tree and the 13,000 flops below them, over a die of
2.4 x 1.6 mm at a fanout of eight. The macro clocks have not yet been moved 0.4 ns ahead of their
capture registers. Own scripts for the trunk and the gated branches come with the first full pass.
Detailed routing, extraction and sign-off were not run.
