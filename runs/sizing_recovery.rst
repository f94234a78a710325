Sizing recovery on the release 1.1 clock tree
=============================================

The release 1.1 candidate ``c6`` (Clock power candidates at the clock-tree stage) draws 103.1 mW on
placement estimates. Outside the clock network, the registers and the SRAMs, the cells that sizing
can reach draw 13.7 mW (5.8 mW in buffers and inverters, 7.9 mW in logic). We measured what
OpenROAD's power recovery (``repair_timing -recover_power``) takes out of that on paths with setup
slack. In this OpenROAD version it only downsizes, and it removes no buffer.

The answer is 0.20 mW (0.2%), and it costs 648 endpoints their 0.7 ns setup margin. It is not worth
taking to routing.

Run
---

The input was ``c6``'s ``4_cts.odb`` and ``4_cts.sdc``, copied into a scratch work area, with a
session through the flow's ``run`` target (``FLOW_RELEASE=1.1``, variant ``recovery``). The session
reads ``constraints/flow.sdc`` with the clock tree built, estimates the wires from the placement with
the flow's wire values, and then reads the constraints again, as the step after the tree does,
because the port budgets follow the mean clock arrival. It sets the cells below as do-not-touch,
runs ``repair_timing -recover_power 100 -setup_margin 0.7``, legalizes with ``detailed_placement``
and writes the database. Power is ``make power-estimate`` on that database (3 cores), with the
breakdown from ``make power-report``. The before figures are those of ``c6`` itself, from the same
estimate.

.. list-table:: Cells left alone
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - clock network from ``clk`` and ``cfg_clk``, through buffers and gates
     - 6,919
     - the tree is built and balanced
   * - drivers of SRAM input pins
     - 1,445
     - the SRAM pin slew limit (0.595 ns at slow)
   * - hold buffers (``hold*``, ``sg13g2_dlygate4sd3_1``)
     - 880
     - hold at the fast corner
   * - wire buffers (``wire*``, ``max_length*``)
     - 769
     - the wire length limit of 600 um and the coupled bus nets behind it
   * - cells with an output pin under 0.7 ns setup slack at slow
     - 349
     - see below

The delay cells (``sg13g2_dlygate*``) were also set as do-not-use during the recovery. The first run
turned 141 buffers into them, because the Liberty gives them the buffer function and a higher drive
resistance counts as a smaller size.

Setup margin
------------

The recovery does not keep ``-setup_margin``. It takes a move whenever the worst slack does not
change, so it spends every endpoint's slack down to the worst one. The first run, without guards,
made the total negative slack worse (-25.5 to -32.7 ns). With the cells under 0.7 ns left alone,
reset recovery checks in ``u_template_projection`` still went from +1.76 to -0.01 ns, because their
paths had slack to give. The final run therefore also adds 0.7 ns of setup uncertainty on every
clock during the recovery, and the constraints are read again afterwards. Even so the tool keeps
only its worst slack and lets other endpoints fall towards it::

  Iteration |   Area    |  Resized |   WNS    | Endpt
      final |     -0.3% |     1145 |   -0.700 | u_pass_control/u_accumulate_gate/u_cell_split1/SCE
  [INFO RSZ-0141] Resized 1145 instances.

The endpoints under 0.7 ns at slow grew from 863 to 1,511. The ECO repairs setup to 0.7 ns
(``ECO_SETUP_MARGIN``), so it would size most of these cells up again.

Results
-------

Figures of the final run (both guards), placement estimates, typical corner for power with the
workload's activity.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``c6``
     - after recovery
   * - power, total
     - 103.111 mW
     - 102.907 mW
   * - other buffers and inverters
     - 5.765 mW
     - 5.641 mW
   * - logic
     - 7.916 mW
     - 7.842 mW
   * - registers (all three classes)
     - 40.667 mW
     - 40.660 mW
   * - clock network, SRAMs
     - 23.136 mW, 25.626 mW
     - 23.136 mW, 25.626 mW
   * - cells resized
     -
     - 1,140, every one narrower, none removed or added
   * - setup WNS at slow
     - 0.000 ns
     - 0.000 ns
   * - endpoints under 0.7 ns at slow
     - 863 (303.1 ns below the margin in all)
     - 1,511 (396.9 ns)
   * - hold WNS at fast
     - +0.079 ns
     - +0.074 ns
   * - worst SRAM input pin slew at slow
     - 0.603 ns (``u_cell_buffer_1/u_macro/A_WEN``)
     - 0.603 ns (same pin)

Most of the changes are ``sg13g2_nand2_2`` to ``_1`` (495) and buffers to ``sg13g2_buf_1`` (382,
of them 146 from ``sg13g2_buf_8``). The worst hold path after it ends at
``u_pass_control/pass_unphased`` (+0.074 ns), still above release 1.0's +0.068 ns. No slew,
capacitance or fanout limit was newly broken. The SRAM pin at 0.603 ns is over the limit before the
recovery too, on estimates, and it is the ECO's pin sizing that cures it (``ECO_MACRO_PIN_SLEW``).
``detailed_placement`` moved no cell, since every cell got narrower.

The first three runs read the constraints only once, before the estimates, and saw a WNS of
-0.181 ns at the clock gate above instead of 0.000 ns. The second of them, with the critical cells
left alone but no extra uncertainty, resized 1,149 cells and gave 102.906 mW, the same saving.

Conclusion
----------

Not worth taking to routing. The saving is 0.2% of the block and sits in cells that switch little,
while the setup margin of release 1.1 is paid for it. Were it ever taken, it would go into the ECO as
a setting, run before the last round so that the round's repair follows it. The ECO's flow files were
not changed.

Not checked: the effect after routing, with extracted wires and coupling, hold and slew at the fast
corner after a repair, and lower percentages of paths. The buffers that repair put in for
capacitance and fanout (``max_cap*``, ``fanout*``) were left open to the recovery.
