Release 1.4 development runs
============================

Release 1.4 places an antenna diode at every SRAM input and at every gate that an SRAM output drives
(flow release 1.4), checks antenna ratios on the GDS with the SRAMs' own gates and wiring, and adds
the case ``full_scale`` with the two faults that only it shows. The RTL and the testbench are those
of release 1.3. Slacks are in ns at the slow corner in ``func`` unless marked.

Antennas at the SRAM pins
-------------------------

An SRAM address input has 0.20 um2 of gate and, by the SRAM's view, 13.3 um2 of the macro's own
Metal2 behind its pin, a third of the kit's cumulative ratio of 200 before any wire of ours. The
flow's ``check_antennas`` and sign-off's antenna check do not add that wire, and the kit's antenna
deck counts a driver as protection at every metal once any metal joins it. A net that reaches its
driver only through Metal4 therefore passes every check with a long Metal3 stub at the SRAM pin,
and ``repair_antennas`` only answers what the router's own count sees.

Flow release 1.4 places an ``sg13g2_antennanp`` in front of each SRAM input, 2 um outside the 40 um
pin halo, and one beside each gate on an SRAM output net, in the hook before global routing
(``flow/macro_diodes.tcl``). On the placed database the legalizer moved one existing cell and no
diode further than 19.2 um from its spot, and the half-perimeter wire length grew by 2%. The first
ECO of the run stopped at once, because the ECO sourced the whole hook for its layer adjustments
and tried to create the diodes again. The adjustments now live in ``flow/layer_adjustments.tcl``,
which the ECO scripts source.

The development run
-------------------

The layout was built with ``make eco FLOW_RELEASE=1.4`` in the checkout on 8 cores. Synthesis to
the clock tree ran in the same build with the settings of release 1.2, which are equal up to that
stage, and global routing on started from the tree's database with the 1.4 settings (commits
2f624c3 for global and detailed routing, 5b04ff9 for the ECO). CI and other runs shared the
machine, so the times are long: global routing 21 minutes, detailed routing 82 minutes with three
rounds of antenna repair (39, 24 and 2 diodes), and the ECO 2 h 14 min (from 04:42 to 06:57).
Global routing had no overflow. The ECO's first round repaired with 486 buffers on 317 nets and
routed 1,862 nets again, and the step for split nets found and rerouted the one net of release 1.3,
``u_template_projection/net33048``.

Sign-off without DRC and LVS
----------------------------

Excerpts of the reports are in ``release_1_4_development/``.

Both configurations were run with ``--only placement,macros,grid,routing,antenna,power,ir,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on 4 cores each (07:00 to 07:27).
Each passed all 15 checks. DRC, LVS, the RTL and netlist checks (bench, coverage, mutants, gatesim,
equivalence), the fault check and the record were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Development run, 120 MHz
     - Development run, 133 MHz
   * - setup slow / typical / fast (``func``)
     - +1.421 / +2.819 / +3.459; +0.588 / +1.986 / +2.626 at 133 MHz
     - +1.354 / +2.798 / +3.445
     - +0.521 / +1.965 / +2.612
   * - hold slow / typical / fast
     - +0.233 / +0.141 / +0.071
     - +0.244 / +0.143 / +0.081
     - the same
   * - ``shift`` setup slow / typical / fast
     - +5.853 / +7.336 / +8.163
     - +5.870 / +7.353 / +8.176
     - the same
   * - power at the workload, typical; clock network
     - 105.8 mW, 25.0 mW; 117.5 mW, 27.8 mW
     - 105.9 mW, 25.0 mW
     - 117.6 mW, 27.8 mW
   * - static IR drop, VDD
     - 0.102%; 0.114%
     - 0.096%
     - 0.106%
   * - antenna cells, standard-cell area
     - not counted, 1.631 mm2
     - 2,056 (1,980 placed at the SRAMs, 76 by repair), 1.641 mm2
     - the same layout

Own checks
----------

``make check-floorplan`` passed 13 of 13 and ``make detours`` found 0 detouring nets.
``make macro-diodes`` failed on the final database: 9 of the 1,756 SRAM inputs and 6 of the 224
gates driven by SRAM outputs had no diode on their net::

   SRAM inputs: 1756, 9 without a diode on their net, nearest diode at most 77.1 um from the pin
   gates driven by SRAM outputs: 224, 6 without a diode on their net, nearest diode at most 17.7 um away
   FAIL macro-diodes: no diode on the net of u_mean_even_int/u_macro/B_ADDR[1]
   FAIL macro-diodes: no diode on the net of wire38099/A

The repair after global routing put wire buffers on six SRAM output nets and buffers between nine
address pins and their diodes after the diodes were placed. The flow now places the diodes again
where a net has none within reach of its pin, at the end of that repair and in each ECO round
(f0e5c7b). A call on this layout's final database adds 10 at inputs and 6 at gates, and a call on
the placed database with diodes adds none, but the change has not been run through the flow.

``make antenna-check`` ran the strict count on the final GDS, with the SRAMs' own gates and wiring,
in 41 minutes on 6 threads (06:57 to 07:38)::

   antenna: 0 gates over the metal ratio of 200, 0 of them within 220, 0 markers of other rules
   PASS antenna

No gate is over 200, the 15 nets without a diode among them. Sign-off's own antenna check passed at
both grades as well.

Not run
-------

DRC, LVS and the whole sign-off runs, ``--record``, ``--release``, the own checks other than those
above (scan shift, X-state, netlist latency, reports, views and ``views-check``, LEF pins, power
breakdown, gate reset, ``make spoiled``) and ``antenna-without-diodes`` were not run on this layout.
Release 1.3's layout was not rebuilt, so the strict count was not run on it here. The layout of
this run is not a release layout, because it misses the diodes above.

Release run of e4d81d1, not finished
-------------------------------------

A release run of the 1.4 flow with the diodes placed again after each repair was started with
``make signoff`` in a clean clone of e4d81d1 (branch ``release-1.4``: main's 13511e9 with
``FLOW_RELEASE`` defaulting to 1.4), on 8 cores for the flow and 7 + 7 for the two sign-off runs.
Synthesis to the clock tree were taken from the development build, whose databases equal the clean
release 1.3 build's by SHA-256 (``1_synth`` ``0f49d15c``, ``2_floorplan`` ``83187f6f``, ``3_place``
``57e849b4``, ``4_cts`` ``430b4694``); the stage settings up to the tree are the same in 1.2 and 1.4.

=====================================  ============  ==========
Step                                   Started, UTC  Took
=====================================  ============  ==========
global routing                         08:36         20 min
detailed routing                       08:57         76 min
fill, report and GDS of the base       10:14         about 9 min
ECO, two rounds, split nets, GDS       10:23         about 115 min
both ``signoff run --record``          12:18         not finished
=====================================  ============  ==========

Global routing placed the 1,756 + 224 diodes at the SRAMs, the antenna repair added 39, and the
second placement call after the repair added 10 at SRAM inputs and 6 at gates, the nets that the
development run's ``macro-diodes`` had listed. Detailed routing repaired antennas with 15 and 1
diodes. The ECO's first round inserted 479 buffers on 313 nets and 21 hold buffers and placed 1
more diode at an SRAM input, the second none; the split-net step rerouted
``u_template_projection/net33048``, as in release 1.3.

On the final database ``make macro-diodes`` passed::

   SRAM inputs: 1756, 0 without a diode on their net, nearest diode at most 79.1 um from the pin
   gates driven by SRAM outputs: 224, 0 without a diode on their net, nearest diode at most 17.7 um away
   PASS macro-diodes

By 14:25 both sign-off runs had passed every check but DRC and the fault check, which were still
running (design, size, structure, bench, crossings, placement, equivalence, coverage, antenna,
grid, parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc, power, macros,
gate-level simulation, routing, rtl, mutants, IR and LVS 13 of 13). The runs were stopped with the
session before DRC, the fault check and the record ended, so they give no verdict. ``make
antenna-check`` and the other own checks were not run on this layout, and its figures were not
read. Release 1.4 is not signed off.

Release run of 006e81d, not finished
------------------------------------

The layout of e4d81d1 was not kept, so the release run started again with ``make signoff`` in a
clean clone of 006e81d, the commit on main that makes ``FLOW_RELEASE=1.4`` the default, from an
empty build folder, at the default settings (``NUM_CORES=8``, 7 + 7 cores for the two sign-off
runs). Release 1.3's layout was rebuilt beside it with ``make eco`` in a clean clone of a691632, at
``nice 19``, for the strict antenna count.

=====================================  ============  ==========
Step                                   Started, UTC  Took
=====================================  ============  ==========
synthesis to the clock tree            22:31         32 min
global routing                         23:03         19 min
detailed routing                       23:22         73 min
fill, report and GDS of the base       00:35         8 min
ECO, two rounds, split nets, GDS       00:43         2 h 5 min
both ``signoff run --record``          02:48         not finished
=====================================  ============  ==========

The databases equal release 1.3's by SHA-256 up to the clock tree (``1_synth`` ``0f49d15c``,
``2_floorplan`` ``83187f6f``, ``3_place`` ``57e849b4``, ``4_cts`` ``430b4694``). From global
routing on, the diode steps counted what the run of e4d81d1 counted: 1,756 diodes at SRAM inputs
and 224 at gates before global routing, 10 and 6 more after its repair, 15 and 1 in detailed
routing's antenna repair, and in the ECO 479 buffers on 313 nets, 21 hold buffers and 1 diode at an
SRAM input in the first round and none in the second. The split-net step rerouted
``u_template_projection/net33048`` and left none split. SHA-256: ``5_1_grt`` ``9d85cd2a``,
``5_route`` ``61e71d58``, ``5_4_eco1`` ``b360ad74``, ``5_4_eco2`` ``3539ebfb``, ``6_final``
``25dabce2``, GDS ``e8c5ddaf``. The run of e4d81d1 recorded no checksums past the clock tree, so
the two layouts are compared only by these counts.

The strict count on the final GDS (``make antenna-check``, 4 threads beside the sign-off runs,
02:50 to 03:52) and the diode check on the final database::

   antenna: 0 gates over the metal ratio of 200, 0 of them within 220, 0 markers of other rules
   PASS antenna
   SRAM inputs: 1756, 0 without a diode on their net, nearest diode at most 79.1 um from the pin
   gates driven by SRAM outputs: 224, 0 without a diode on their net, nearest diode at most 17.7 um away
   PASS macro-diodes

The rebuilt release 1.3 layout equals release 1.3's release run at ``5_route`` (``d81026f6``),
``5_4_eco1`` (``d85d6d06``) and ``6_final`` (``e15a2459``), so it is that layout.
On its final GDS the strict count fails (``make antenna-check``, 6 threads, 03:44 to 04:26)::

   FAIL antenna: gate at (2171.825, 1499.090) 262.9, over 200 from Metal3 on and over 220
   FAIL antenna: gate at (2171.825, 1500.903) 262.9, over 200 from Metal3 on and over 220
   antenna: 2 gates over the metal ratio of 200, 0 of them within 220, 0 markers of other rules

Both gates lie inside ``u_mean_odd_frac/u_macro``, 2.3 um beside and 48 um above its ``A_ADDR[5]``
pin at (2174.1, 1451.5), whose net is ``net39077``; the markers name no net, so the pin is the one
nearest to them. The fault is release 1.3's, and the check that finds it fails on it.

Sign-off at the stop. The clone was not beside the locked files, so lock had nothing to compare
(N/A in both runs); a release run must sit beside them. By 04:34 the 133 MHz run had
passed 26 checks (every check but DRC and the fault check, LVS 13 of 13 among them) and the 120 MHz
run 21 (routing, rtl, IR, mutants and LVS were still running there). The runs were stopped with the session, so they give no verdict and wrote no
record, and the slack figures of their reports were not read. Of the own checks, ``antenna-check``, ``macro-diodes``,
``check-floorplan`` (13 of 13), ``scan-shift`` (8 chains, longest 1,641 flops, 3,538 cycles),
``xstate-sim`` (874 edges), ``netlist-latency`` (512, 112, 15 cycles), ``detours`` (0),
``sdc-check``, ``reset-bounds``, ``views``, ``views-check`` at 120 MHz and ``lef-pins-check`` (273
pins, 460 shapes as in release 1.0) passed. ``lef-pins-check`` failed once when it ran before
``views`` had written the LEF, and passed after. ``views-check`` at 133 MHz, ``gate-reset``,
``reports``, ``power-report`` and ``make spoiled`` did not finish or were not run. Release 1.4 is not
signed off.

