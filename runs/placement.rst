Floorplan and placement
=======================

The outline follows from the netlist after the scan swap at 56% utilization (cells plus macros over
the core) and aspect 3:2. At R = 2 ``make outline`` gives a core of 2,370.24 x 1,580.04 um and a die
of 2,390.40 x 1,602.72 um (3.83 mm2), with a lane band of 573 um between the faces of the mean
banks. Trancoso-TMU floorplan and clocking derives these figures.

Timing at placement
-------------------

With scan flops, clock gates, 5% derates and 0.25 ns of setup uncertainty in, detailed placement
meets 8.333 ns at the slow corner with ideal clocks. The worst paths (OpenSTA on ``3_place.odb`` with
placement parasitics)::

    u_regs/bus_response_error$_SDFF_PP0_/D   7.61  6.95  0.66 (MET)
    u_variance/s02_read_data[28]$_DFF_P_/D   7.73  6.98  0.75 (MET)
    u_variance/s02_read_data[27]$_DFF_P_/D   7.73  6.97  0.76 (MET)

The variance capture registers are the macro read path (6.9 ns access), as the plan expected. Hold
is -0.275 ns before the tree, all at SRAM inputs, and is repaired after the tree. Shift mode failed
by 1.465 ns in the first run, because with the synchronizers bypassed both resets reached the bus
ready outputs through logic alone. The tester holds the resets inactive during shift, so the
``shift`` constraints now set them by case analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Utilization
     - Cells
   * - R = 3
     - +0.561
     - 0
     - 56.64%
     - 91,354
   * - R = 2, old outline
     - +0.546
     - 0
     - 55.13%
     - 85,935
   * - R = 2, outline re-derived
     - +0.658
     - 0
     - 55.92%
     - 85,900

Lane band
---------

The lanes sit inside ``u_pass_control``, and the placer put only about a third of their area in the
band between the mean banks. The rest went below the odd bank, next to the variance (see the
picture). A region that fenced the lanes into the band stopped timing-driven placement with
RSZ-2008, so none is committed. Timing is met either way at placement. The stage slack table from
the routed design will show whether the crossbar stages need the fence.

Supply connections
------------------

The new supply check of the floorplan script failed on the first placed database::

    FAIL supply_connections: 19402 open: u_template_projection/place30174/VDD; ...

Repair buffers added during placement have no supply connections until ORFS's final report runs
``global_connect``. The flow now runs ``global_connect`` after detailed placement and after the tree.
A database with one cell's VDD and one macro's VSS cut fails the check with two more open pins.

Not run yet: the clock tree, routing, extraction, IR drop and the full sign-off.
