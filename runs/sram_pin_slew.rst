SRAM input pin slew
===================

The closure pass left one miss: 7 SRAM input pins over the macros' slew limit at the slow corner
(0.595 ns), 4 of them also at typical (0.476 ns) and fast (0.38 ns). Two ECO rounds and a trial
third round with 20% margin did not move them. The figures below were read on the closure layout
with sign-off's extraction at the slow corner (``make macro-pins`` on that layout, and the nets'
entries in the SPEF).

Cause
-----

Every pin over the limit ends a two-pin net from a buffer that placement repair put next to the
logic, 0.85 to 1.4 mm away. The nets run on Metal5 along the pin channel under the macro, and
some of them have a neighbour on each side for the whole length.

================================== ======= ================ ============ ========== =============
pin                                slew ns driver distance  driver       wire pF    coupling pF
================================== ======= ================ ============ ========== =============
u_mean_even_frac B_BM[9]           0.706   1,371 um         sg13g2_buf_8 0.387      0.140 + 0.145
u_mean_even_frac B_BM[12]          0.670   1,319 um         sg13g2_buf_8 0.375
u_mean_even_int B_BM[6]            0.610   885 um           sg13g2_buf_4
u_cell_buffer_0 A_ADDR[5]          0.600   854 um           sg13g2_buf_4 0.242
u_mean_even_frac B_DIN[9]          0.250   1,325 um         sg13g2_buf_8 0.147      0.020
u_mean_even_frac B_BM[11]          0.265   1,276 um         sg13g2_buf_8 0.136      0.002
================================== ======= ================ ============ ========== =============

B_BM[9] and B_DIN[9] have nearly the same route (about 1,300 um of Metal5), but the first couples
0.29 pF to its two neighbours and has 2.8 times the wire capacitance. The estimates before routing
take the average coupling (0.175 fF/um at slow against 0.29 fF/um here), so repair saw these nets
as within the limit. In the ECO, ``repair_design`` reported that a wire shorter than 3,302 um would
only add delay (RSZ-0065) and left them alone. Margin on the limit does not help, because the
repair never sees a miss on these nets.

On the closure layout 224 of the 1,743 connected SRAM input pins are driven from over 600 um away,
and 603 signal nets have a pin box with a half perimeter over 600 um.

Attempts
--------

Slew on such a net grows with about the square of its length. From the nets above, a fully coupled
wire of 600 um from ``sg13g2_buf_4`` comes to about 0.3 ns at slow, so the first fix caps the length
of every wire at 600 um (``repair_design -max_wire_length``, ``MAX_WIRE_LENGTH_UM``) at placement, in
the second repair after global routing and in the ECO (commit 87a99a8).

.. list-table:: Worst SRAM pin slew at slow, ns (limit 0.595), flow's own extraction
   :header-rows: 1

   * - Attempt
     - Layout
     - Worst pins
     - What it showed
   * - ECO round 3 with 20% slew margin (218964e)
     - closure, round 2
     - 1.353 ``u_mean_even_frac`` A_ADDR[3]; 0.706 B_BM[9]
     - B_BM[9] not seen by the repair; a new wire buffer ``sg13g2_buf_1`` on A_ADDR[3]
   * - ECO round 3 with the 600 um cap (87a99a8)
     - closure, round 2
     - 1.554 ``u_mean_odd_frac`` A_ADDR[3], 14 more over 1.3
     - 538 long wires found, 606 buffers added; pins driven from over 600 um fell from 224 to 32, but
       most new buffers were ``sg13g2_buf_1``
   * - the same repair in a session, without and with placement estimates (no routing)
     - closure, round 2
     - 0.57 ``u_cell_buffer_1`` A_WEN (unchanged net) with estimates
     - buffers named ``wire*`` after the repair: 549 of 708 ``sg13g2_buf_1`` without estimates, 2 of 708
       with them
   * - release flow of 87a99a8, ECO round 1 with the cap and without estimates
     - release, routed
     - 1.45 ``u_mean_even_frac`` B_ADDR[3], 49 slew misses, setup -0.11 ns
     - 53 long wires, 59 buffers; the run was stopped in round 2 and its ECO started again with the
       estimates of 0a9eaa4

In the ECO every net that the repair changes loses its extracted parasitics. With no estimate set,
the resizer then takes wire-load models (EST-0027), which give the new nets no wire at all, so it
picks the smallest buffer. That is also what put the 1.35 ns on A_ADDR[3] in the first attempt.

The ECO was then given placement estimates ahead of the extracted parasitics (commit 0a9eaa4). Its
round 1 on the release database fixed every long wire, but round 2 stopped with EST-0104
(inconsistent parasitics state), since the incremental reroute had marked nets as changed before
the repair started. Round 1 had also left one pin over the limit for another reason:
``u_cell_buffer_1`` A_WEN at 0.68 ns, driven 60 um away by an ``sg13g2_inv_1`` whose input came at
1.8 ns from an ``sg13g2_nand3_1`` with eight loads. Every net on that path met the cells' own limit
of 2.51 ns, so no repair had a reason to touch the NAND, and the slow input carried through the
inverter.

The ECO now (commit be18e4f) sets the estimates right before ``repair_design``, reads the extracted
parasitics over them again, and holds every net to 1 ns for the repair (0.8 ns with the margin), so
that the extracted values hold for every net that the repair leaves alone. On the round-1 database
of the release, that repair found 367 nets over, added 284 buffers (``sg13g2_buf_2`` to ``buf_8``),
resized 197 cells, and A_WEN read 0.19 ns with the estimates (a session that stopped after the
repair, not routed).

On the closure layout, the cap at placement alone (a session with placement estimates) found 521
long wires and added 588 buffers, 0.5% of the standard-cell area.

Results
-------

In the release run (run record Release 1.0), the whole sign-off run found no slew, capacitance or
fanout miss at any corner in either mode. The worst SRAM pins at slow are ``u_mean_odd_int`` B_BM[16]
and ``u_cell_buffer_2`` A_DIN[23] at 0.582 ns against 0.595, both behind ``sg13g2_buf_2`` cells
that the ECO's repair did not size up although they sit inside its 20% margin, so the margin on
these pins is thin (2%). Nine pins are still driven from over 600 um away (``make macro-pins``),
against 224 on the closure layout.
