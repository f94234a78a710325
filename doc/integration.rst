Trancoso-TMU integration notes
==============================

Trancoso-TMU is one channel of the golden-cell template matcher, and the chip places four identical
copies of it. Each copy is one flat hard block with its own pixel stream, results, configuration bus,
clocks, resets and scan chains, and the copies share nothing but the supplies. Ports and registers
are specified in Trancoso-TMU interface, and the floorplan and clock tree are described in
Trancoso-TMU floorplan and clocking.

Placement
---------

One copy is 2,390.40 x 1,602.72 um (3.831 mm2), and its core of 2,370.24 x 1,580.04 um is inset
10.08 um at the sides and 11.34 um at top and bottom. The outline is fixed. Pins sit on three edges
and the north edge has none.

=====  ====  ======  ===========================================================================
Edge   Pins  Layer   Ports
=====  ====  ======  ===========================================================================
west   35    Metal3  ``s_pix_*``
east   108   Metal3  ``m_pix_*``, ``m_rec_*``
south  128   Metal2  ``s_cfg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
                     ``scan_*``
=====  ====  ======  ===========================================================================

The span of each group is given in Trancoso-TMU floorplan and clocking (Pins). Within its span the
pin placer orders the pins by the placement, so the exact positions are those of the hand-off LEF.
From release 1.1 on, the flow reads release 1.0's pin shapes back as fixed instead of placing the
pins again, so a chip floorplan made for release 1.0's LEF holds for later releases. ``make
lef-pins-check`` compares every pin rectangle and layer and the outline of a built LEF with them.

Copies side by side put the results edge of one copy against the pixel edge of the next, 108 pins
against 35. If all 143 nets turn along the channel between them, they need 143 vertical tracks on
Metal2 and Metal4. At the 0.48 um track pitch, with half the tracks left for the chip's own nets,
that is 143 x 0.48 / 2 / 0.5 = 69 um, so we ask for 70 um between the outlines plus whatever cells
the chip puts there (its deserializer and formatter stages and their buffers). A copy above another
faces the lower copy's north edge with its 128 south pins, which need 128 x 0.42 / 2 / 0.5 = 54 um of
Metal3 and Metal5 tracks at 0.42 um, so we ask for 55 um. For example, a two-by-two array with the
upper row in MX turns both bus edges outwards. The rows then meet along pinless edges and need no
signal channel, and the array is 2 x 2,390.40 + 70 = 4,850.80 um wide and 3,205.44 um high.

The SRAMs are flush with the core edges, so each lies at least 10.08 um inside the die edge (10.08 um
west, 10.13 um east, 11.34 um south, 14.23 um north). The strip between die and core holds pins and
wiring only. The chip needs no halo of its own around the block, since a chip cell that abuts the
outline is still 10 um from the nearest SRAM, far more than the SRAMs' 1.80 um NWell spacing. The
LEF obstructs Metal1 to Metal5 over the whole outline, has only the supply stripes on TopMetal1 and
has nothing on TopMetal2, which is the chip's.

Use R0 or MX. The SRAMs are symmetric in X and Y, so both leave them in an orientation the kit
allows. MX mirrors the block about its horizontal axis, which moves the bus, clock, reset and scan
pins to the north edge and keeps pixels west and results east, so every copy has the same data flow.
MY and R180 would swap the pixel and result edges, and a 90-degree rotation would turn the TopMetal1
stripes and the routing tracks off the kit's preferred directions. Note that the LEF has no SYMMETRY
statement, so a placer that honours it offers R0 only, and an MX copy must be oriented explicitly.

Power
-----

The block's supply pins are its TopMetal1 stripes, 2.2 um wide and the full height of the outline.
Each net has a stripe every 75.6 um, VDD and VSS alternate 37.8 um apart, and the first VSS and VDD
stripes are centred 23.68 um and 61.48 um from the west edge. The LEF of each release run has 31
VDD and 32 VSS stripes. Metal1 rails feed the cells from them and Metal5 straps feed the SRAMs, and
the block has no ring.

The chip feeds the stripes from horizontal TopMetal2 straps across them. The block's IR analysis
assumed a strap every 200 um for each net, VDD and VSS alternating 100 um apart, with VDD straps at
50, 250, ..., 1,450 um and VSS straps at 150, 350, ..., 1,550 um above the die's lower edge. Each
crossing of a strap with a stripe of its own net is one feed point, 248 for VDD (31 x 8) and 256 for
VSS (32 x 8). ``make power-sources`` writes them as the sources of the sign-off configuration's
power table. Straps further apart, or stripes left uncrossed, add drop inside the block, and the block
must then be analysed again with the chip's straps as sources.

With these sources the block's static drop in release 1.3's release run was 0.102% on VDD and
0.092% on VSS at 105.8 mW at 120 MHz, and 0.114% and 0.102% at 117.5 mW at 133 MHz (typical corner,
the testbench's workload run at the grade's clock; release 1.2: 0.098% and 0.090% at 106.2 mW and
0.108% and 0.099% at 118.0 mW, release 1.1: 0.103% and 0.090% at 103.9 mW, release 1.0: 0.146% and
0.124% at 133.4 mW). The specification's 2% per rail covers the chip's grid and the block's
together, because the drops add, so the chip's grid may drop no more than 2% less the block's figure
up to the feed points (1.88% on VDD and 1.89% on VSS with release 1.3's figures at 133 MHz).

Release 1.3 draws 105.8 mW at the workload at 120 MHz and 117.5 mW at 133 MHz, and its clock
network (buffers, inverters and clock gates) 25.0 and 27.8 mW of it (run record Release 1.3). The
average current per copy at 1.2 V is then about 88 mA at 120 MHz and 98 mA at 133 MHz. Release 1.2
drew 106.2 and 118.0 mW, with 25.5 and 28.4 mW in the clock network (run record Release 1.2). Release 1.1
drew 103.9 mW, 29.6 mW less than release 1.0, and its clock network 23.1 mW, against 52.3 mW (run
records Power breakdown of release 1.0 and of release 1.1), about 87 mA against 111 mA. The
saving came from the clock network: in release 1.1 each clock gate drives a small tree
of its own, whose buffers switch only while the gate is enabled, and the tree's leaves are smaller.
Power was analysed at the workload only; idle and peak power were not.

Over the block the chip's straps must keep the kit's rule TM2.bR (layout rules, TopMetal2). Two
TopMetal2 lines must be at least 5.0 um apart where one of them is wider than 5.0 um and they run
side by side for more than 50 um. This holds for straps and rings alike, and above all for a wide VDD
strap beside a wide VSS strap. Note that the kit's DRC deck treats TM2.bR as a recommended rule,
which ``--no_recommended`` turns off, so the chip's DRC must run with the recommended rules to see it.
The block itself has no TopMetal2 shape (``make top-metal2``).

Clocks
------

``clk`` runs at 120 MHz (8.333 ns), or at 133 MHz (7.5 ns) in the faster grade (Speed grades,
below). ``cfg_clk`` must be ``clk`` divided by 2 outside the block and
reach its port as that divided clock, with its rising edges aligned with those of ``clk``.

The configuration bus passes each transfer between the two clocks by a toggle handshake without
synchronizers (Trancoso-TMU specification, Configuration bus), so the paths between the domains are
timed as ordinary synchronous paths. For that the ``func`` constraints declare ``cfg_clk`` as a clock
generated from ``clk`` and divided by 2. Every rising edge of ``cfg_clk`` then falls on a rising edge
of ``clk``, and a path from either clock to the other gets one ``clk`` period for setup. The
generated clock is declared at the block's own ``cfg_clk`` port, because the divider is on the chip
and the block has no pin where the divided clock is made.

The block's timing allows at most 0.15 ns of skew between the two ports, in either direction and at
every corner, and carries it as extra uncertainty on the paths between the two clocks (0.40 ns for
setup and 0.20 ns for hold, against 0.25 and 0.05 ns elsewhere). Every OpenSTA session that reads
the ``func`` constraints on the block, sign-off and the timing models included, gives this warning:

.. code-block:: text

   [WARNING STA-1062] generated clock cfg_clk source pin cfg_clk missing paths from master clock clk.

It says that no path inside the block leads from the ``clk`` port to the ``cfg_clk`` port, which is
expected with the divider outside. OpenSTA then cannot trace the source latency of ``cfg_clk`` back
to ``clk``, and takes it from the ``cfg_clk`` port instead, as if the edge reached both ports at the
same time. The divider and the chip's two branches up to the ports are therefore not in the block's
timing, and the extra uncertainty is its only allowance for them. The timing models show only
port arcs and not the paths between the clocks inside, so a chip timing run cannot see a violation
of this limit either. The chip's clock tree must deliver the two clocks with their rising edges
within 0.15 ns of each other at the ports, and this must be checked on the chip's tree, from the
divider to both ports. Inside the block the ``cfg_clk`` tree is padded until its mean arrival matches
that of ``clk`` to within half a buffer, so the chip has only the two ports to balance.

In scan shift both ports carry the same 50 MHz tester clock (20 ns) in phase, and the 0.15 ns limit
between the ports still applies. The ``shift`` constraints declare the two as separate clocks of the
same period, so the warning does not appear there.

.. table:: Insertion delay at the register clock pins, ``func`` mode, ns

   ===========  =======  ==========  ============  ==========  ============
   Clock        Release  Slow, mean  Slow, spread  Fast, mean  Fast, spread
   ===========  =======  ==========  ============  ==========  ============
   ``clk``      1.3      2.408       0.273         0.985       0.104
   ``cfg_clk``  1.3      2.418       0.133         1.009       0.057
   ``clk``      1.2      2.398       0.234         0.982       0.085
   ``cfg_clk``  1.2      2.436       0.081         1.017       0.030
   ``clk``      1.1      2.412       0.410         0.986       0.149
   ``cfg_clk``  1.1      2.447       0.183         1.019       0.071
   ``clk``      1.0      2.449       0.239         1.040       0.104
   ``cfg_clk``  1.0      2.497       0.152         1.047       0.057
   ===========  =======  ==========  ============  ==========  ============

The figures come from the clock-tree report of each release run (``make clock-tree`` on its final
layout with sign-off's extracted parasitics, run records Release 1.0 to Release 1.3), which gives
the late arrival of the rising edge at the register clock pins for each mode and corner, with the 5%
derate. The spread is the 95th less the 5th percentile. The timing models carry each clock pin's
insertion delay, without derate, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The
chip should clock the registers that talk to the block (the deserializer and formatter stages) at
about the block's mean insertion delay, because the port budgets count from that mean. Release
1.1's mean is 37 ps (slow) and 54 ps (fast) earlier than release 1.0's, so a chip tree balanced to
release 1.0's views should be balanced again to release 1.1's. Release 1.2's mean is 14 ps (slow)
and 4 ps (fast) earlier than release 1.1's, and its spread is about half. Release 1.3's ``clk``
mean is 10 ps (slow) and 3 ps (fast) later than release 1.2's, and its ``cfg_clk`` mean 18 ps and
8 ps earlier, so the two ports' means now lie 10 ps (slow) and 24 ps (fast) apart, within the
0.15 ns that the chip may add between the ports.

In release 1.2 a gate copy drives at most four leaf buffers, and after the tree, and again in the
ECO on extracted parasitics, each gate whose registers arrive more than 60 ps early gets one or two
``sg13g2_buf_1`` in front of its clock pin, and a late one moves to the net above its leaf buffer
where that has room. The tree then has 1,491 gate copies and 6,161 buffers and inverters (113,927
um2 together); the ``clk`` spread at slow is 234 ps, the worst clock-pin slew at typical 104.7 ps,
and the port-register skew 0.125 ns for ``clk`` and 0.040 ns for ``cfg_clk``, both at slow. The
port groups spread 178, 77, 29 and 84 ps (pixel inputs, pixel outputs, record outputs, bus).
Release 1.3's tree, built by the same flow on the repaired RTL, has 1,467 gate copies and 6,030
buffers and inverters (112,438 um2 together); its ``clk`` spread at slow is 273 ps, the worst
clock-pin slew at typical 105.4 ps, the port-register skew 0.207 ns for ``clk`` and 0.071 ns for
``cfg_clk`` at slow, and the port groups spread 126, 101, 189 and 138 ps.

The clock tree of release 1.1 had 1,316 clock gate copies and 5,590 buffers and inverters on the
way to the register clock pins (104,140 um2 together), against 4,569 gate copies and 2,617 buffers
and inverters (202,779 um2) in release 1.0. Its gate copies drove up to 5 registers directly, or up
to 8 leaf buffers (``sg13g2_buf_2``, sized up by the ECO where a clock pin's slew needed it) of up to
8 registers each; the tree above had ``sg13g2_buf_4`` leaves, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` repeaters every 200 um and an ``sg13g2_buf_16`` root, as release 1.2's has. The
registers behind a gate saw one leaf buffer more than the gate's own clock pin, which is all that
the tree builder balances, and the spread at slow grew from 239 to 410 ps. Its worst clock pin slew
at typical was 122.5 ps (limit 150 ps), and the port-register skew 0.343 ns for ``clk`` and
0.112 ns for ``cfg_clk`` (limit 0.5 ns from the mean), both at slow. The spread of the port
registers within a port group was 368 ps at the pixel inputs, 19 ps at the pixel outputs, 96 ps at
the record outputs and 218 ps at the bus, against a bar of 500 ps.

Speed grades
~~~~~~~~~~~~

From release 1.2 on, one layout is signed off at two grades, and the chip picks one for all four
copies. The grades differ only in the clock periods and in the functional SDC. Scan shift, the port
budgets in ns, the uncertainties and the derates are the same at both.

=========  ==========  ==============  ====================================  ======================
Grade      ``clk``     ``cfg_clk``     Functional SDC                        Sign-off configuration
=========  ==========  ==============  ====================================  ======================
120 MHz    8.333 ns    16.666 ns       ``trancoso_tmu_func.sdc``             ``trancoso_tmu``
133 MHz    7.5 ns      15 ns           ``trancoso_tmu_func_133.sdc``         ``trancoso_tmu_133``
=========  ==========  ==============  ====================================  ======================

At either grade the chip must bring ``cfg_clk`` as ``clk`` divided by 2, with rising edges aligned
within 0.15 ns at the ports, and keep the clocks' jitter and its own skew to the block within the
0.25 ns setup and 0.05 ns hold uncertainty. At 133 MHz the two 7.5 ns AXI4-Lite budgets add up to
the whole 15 ns ``cfg_clk`` period, which works only because every path from a bus input to a bus
output passes a register. The port budgets are delays outside the block and stay in ns, so at the
faster grade the block's own share of a pixel input path shrinks from 5.033 to 4.2 ns and of an
output path from 4.133 to 3.3 ns. The GDS, LEF, netlists, SPEF and the timing models serve both
grades, since the models' arcs do not depend on the period.

The clock tree is the same at both grades. In release 1.3's release run (run record Release 1.3)
the ``clk`` registers' mean insertion delay was 2.408 ns at slow and 0.985 ns at fast, with 273 and
104 ps from 5% to 95%, and ``cfg_clk``'s 2.418 and 1.009 ns, with 133 and 57 ps. Against its
budgets, with the chip's registers clocked at the block's mean insertion delay, the block keeps at
133 MHz and slow (``make port-slack``) +0.601 ns at the pixel inputs, +2.326 ns at the pixel
outputs, +2.046 ns at the record outputs, +3.331 ns at the bus inputs and +5.022 ns at the bus
outputs, and at least +0.102 ns of hold at fast (pixel outputs); at 120 MHz each setup figure is
0.833 ns larger (release 1.2: +0.681, +2.339, +2.051, +3.961 and +5.214 ns, hold +0.134 ns). Where the chip clocks its registers at
the ports later than the block's mean insertion delay, beyond the uncertainty, the difference comes
off the setup figures at the inputs and off hold at the outputs; where earlier, off setup at the
outputs and off hold at the inputs.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage synchronizer
in their own domain, so the chip may release them at any time. At power-up both must be asserted
together while both clocks run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Asserted alone
   * - ``rst_n``
     - 8 ``clk`` cycles (4 ``cfg_clk`` cycles)
     - Resets the ``clk`` domain. Configuration returns to its reset values, the template becomes
       invalid (memory kept), counters and sequence number clear and the pipelines empty. The bus
       outputs still change only after ``cfg_clk`` edges. A ready that is high when the reset asserts
       stays up to the next edge, the transfer taken there gets SLVERR, and no ready rises again
       before the release. A transfer accepted earlier but not answered also gets SLVERR.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Resets the AXI4-Lite slave only. Configuration is kept, a transfer not yet answered gets no
       response, and a write accepted before the reset takes effect exactly once.
   * - both, at power-up
     - 4 ``cfg_clk`` cycles
     - Everything above.

After either reset ends, the slave accepts a transfer at the earliest on the fifth ``cfg_clk`` edge.
A transfer waiting at the release is accepted on the fifth ``cfg_clk`` edge after it, or on the sixth
when the release falls just before an edge.
A transfer cut off by ``cfg_rst_n`` is never answered, so the chip must reset the bus master that
drives ``s_cfg_*`` together with ``cfg_rst_n``. Trancoso-TMU specification (Resets) gives the details.

Scan
----

==========  =============  ===========  ======================================  ===============
Mode        ``test_mode``  ``scan_en``  Clocks                                  Resets
==========  =============  ===========  ======================================  ===============
``func``    0              0            ``clk`` 120 MHz, ``cfg_clk`` 60 MHz     as above
``shift``   1              1            both 50 MHz in phase                    both held at 1
==========  =============  ===========  ======================================  ===============

``test_mode`` is static within a mode. At 1 it bypasses the reset synchronizers, so the reset ports
reach the flops directly, and ``scan_en`` opens every clock gate. Every flop is on one of eight
chains from ``scan_in[i]`` to ``scan_out[i]``, of about 1,640 flops each (1,636 or 1,637 in the first
full pass). The ``cfg_clk`` flops come first in the chain whose strip holds them, and where that chain
steps to the ``clk`` tree it passes a lockup latch (``scan_lockup_*``), open while the ``cfg_clk``
flop's clock is low, which adds no shift cycle. The views hold no separate chain description, so the
chains are traced in the netlist along the scan inputs. Only the two modes above are signed off, and
capture cycles (``scan_en`` at 0 with ``test_mode`` at 1) are not timed as a mode of their own.

Port timing
-----------

The block was closed against these budgets. Each is the delay outside the block, and the minimum
delay is 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - ``func``
     - ``shift``
     - Driver, load
   * - pixel stream in (``s_pix_*``)
     - ``clk``
     - 3.3 ns input delay
     - 10 ns
     - ``sg13g2_buf_4``
   * - pixel results and records (``m_pix_*``, ``m_rec_*``)
     - ``clk``
     - 4.2 ns output delay
     - 10 ns
     - 40 fF
   * - configuration bus (``s_cfg_*``)
     - ``cfg_clk``
     - 7.5 ns each way
     - 10 ns
     - ``sg13g2_buf_4``, 20 fF
   * - scan and test (``scan_*``, ``test_mode``)
     - ``clk``
     - 3.3 ns each way
     - 10 ns
     - ``sg13g2_buf_4``, 10 fF
   * - resets (``rst_n``, ``cfg_rst_n``)
     - own clock
     - 3.3 ns in, and one period to the synchronizers
     - held at 1
     - ``sg13g2_buf_4``

The block takes the rest of the period less 0.25 ns of uncertainty, so a pixel input, for example,
has 8.333 - 3.3 - 0.25 = 4.78 ns inside the block to its first register. The SDC's port delays count
from the mean clock arrival at the block's registers, not from the clock port. A pixel may therefore
reach the port up to 3.3 ns after the block's registers see the edge, which is the mean insertion
delay plus 3.3 ns after the edge at ``clk``. The reset bounds are ``set_max_delay`` with
``-ignore_clock_latency`` and no hold check, 8.333 ns for ``rst_n`` and 16.666 ns for ``cfg_rst_n``.

There is a pair of timing models for each mode and corner. The chip reads the main model as its max
library and the ``_min`` model as its min library, for example:

.. code-block:: tcl

   read_liberty -max trancoso_tmu_func_slow.lib
   read_liberty -min trancoso_tmu_func_slow_min.lib

The main model keeps the longest path from the clock to each output. Where an output has paths of
different length (the bus valid and read data outputs), hold with it would be optimistic, so the
``_min`` model takes each clock-to-output table down by the difference. The models carry no
on-chip-variation derate and count no driving cell on the clock ports, since the chip applies its
own. In the fast models the SRAMs are timed at -55 C, because the kit has no SRAM Liberty at -40 C.

Hand-off views
--------------

``make views`` builds the views in ``build/views`` from the final database and GDS of the ECO stage.
It never starts the flow, and ``source.txt`` records which database it read.

=================================================  ================================================
File                                               Contents
=================================================  ================================================
``trancoso_tmu.gds``                               final layout, checked to hold a layout for every
                                                   placed cell, the SRAMs included
``trancoso_tmu.lef``                               abstract with the signal pins, VDD and VSS as
                                                   TopMetal1 stripes, Metal1 to Metal5 obstructed
``trancoso_tmu.v``, ``trancoso_tmu_pg.v``          netlist without and with supply pins, fillers
                                                   left out
``trancoso_tmu_{slow,typ,fast}.spef``              parasitics by the kit's extraction rules,
                                                   capacitance scaled by 1.12, 1.0 and 0.88
``trancoso_tmu_{func,shift}.sdc``                  standalone constraints of each mode, for this
                                                   netlist only
``trancoso_tmu_{func,shift}_{slow,fast}.lib``      timing models for max analysis
``trancoso_tmu_{func,shift}_{slow,fast}_min.lib``  timing models for min analysis
=================================================  ================================================

The standalone SDC takes a register clock pin near the mean arrival at the slow corner as the
reference of its port delays. It serves to time the block's own netlist and SPEF, and is no template
for the chip's constraints.

``make views-check`` holds the views to one another and to the block's own timing. It compares the
ports of the netlists, LEF and models, the LEF's pin edges, sides and layers, its supply stripes and
obstructions, the SDC and SPEF files, and the GDS outline, TopMetal1 and TopMetal2 against the LEF.
It then times a few ports of each mode (8 in ``func``, 6 in ``shift``), for setup and hold at the
slow and fast corners, on the block's netlist with its SPEF and on one copy of the models, and the
slacks must agree within 5 ps. From release 1.2 on it also times the probed ports with the 133 MHz
SDC. On the final layout of release 1.3's release run it gave 30 of 30 items and 88 of 88 slacks
within 0.7 ps (release 1.2: the same within 0.8 ps; release 1.1: 29 of 29 and 56 of 56 within
1.1 ps; release 1.0: within 0.7 ps). ``make views-check-spoiled`` requires it to fail on a LEF without one
pin and on a model with 50 ps of setup added. Not compared are the netlist against the layout (LVS
is in sign-off), the SPEF values, the slack at ports other than those probed and the insertion delays.

The hand-off comes from the final layout of release 1.3, which signed off at both grades (run record
Release 1.3): the views of a clean checkout of a691632 after ``make signoff``. Counted with the
SRAMs' own gates and wiring (``make antenna-check``), which sign-off's antenna check does not do, that
layout has one SRAM input over the kit's cumulative antenna rule of 200: 262.9 on Metal3 at
``u_mean_odd_frac/u_macro/A_ADDR[5]``. Release 1.4, which places a diode at every SRAM pin, is not
signed off, and ``make signoff`` in a checkout of it builds its layout, not release 1.3's. The views of earlier
releases come from their own commits, because release 1.3 changed the RTL: release 1.2's from
15c4185 (run record Release 1.2), release 1.1's from 4a89266 (run record Release 1.1) and release
1.0's from 88469c5 (run record Release 1.0 rerun). The four LEFs have the same pins and outline.
``make signoff`` builds the views after the ECO, and ``make views`` alone rebuilds them from the
final database.
