Trancoso-TMU integration notes
==============================

The chip places four copies of Trancoso-TMU. Each copy is one flat hard block with its own
configuration bus, pixel stream and results. These notes give what the chip must provide at the
block's boundary. The ports and registers are in Trancoso-TMU interface, and the outline, pin sides
and power grid in Trancoso-TMU floorplan and clocking.

Clocks
------

``clk`` runs at 120 MHz. ``cfg_clk`` must be ``clk`` divided by 2 with its rising edges aligned with
those of ``clk`` at the block's ports. The block's timing allows at most 0.15 ns of skew between the
two ports, at every corner and in both directions, so the chip's divider and its two clock branches
must be balanced to that. The Liberty views of the block describe only its port arcs, so a chip
timing run cannot show a violation of this limit: it must be checked on the chip's tree.

In scan shift both ports carry the same 50 MHz tester clock in phase, with ``test_mode`` and
``scan_en`` at 1 and both resets held inactive.

Resets
------

``rst_n`` and ``cfg_rst_n`` assert asynchronously and are released inside the block through two-stage
synchronizers. At power-up both must be asserted together for at least four ``cfg_clk`` cycles while
both clocks run. ``rst_n`` alone needs at least eight ``clk`` cycles and ``cfg_rst_n`` alone four
``cfg_clk`` cycles. The specification (Resets) gives what each does.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Load or driver assumed
   * - ``s_pix_*``
     - 3.3 ns input delay against ``clk`` (the deserializer takes the rest)
     - ``sg13g2_buf_4`` driver
   * - ``m_pix_*``, ``m_rec_*``
     - 4.2 ns output delay against ``clk`` (the formatter across the channel takes the rest)
     - 40 fF
   * - ``s_cfg_*``
     - 7.5 ns each way against ``cfg_clk``
     - ``sg13g2_buf_4`` driver, 20 fF
   * - other ports in function
     - 3.3 ns each way against ``clk``
     - ``sg13g2_buf_4`` driver, 10 fF

Power
-----

The block's supply pins are its TopMetal1 stripes (2.2 um wide, 75.6 um pitch, full height). The chip
feeds them from TopMetal2 straps that cross them. TopMetal2 inside the outline is the chip's, and
the block puts nothing on it. The static IR drop limit of 2% per rail is shared between the chip's
grid and the block's, since the drops add.

The block's own drop is analysed with the chip's straps assumed horizontal, every 200 um for each
net, with VDD and VSS alternating 100 um apart and the first VDD strap 50 um above the die's lower
edge. Each crossing of a strap with a stripe of the same net is one feed point (248 for VDD and 256
for VSS). A chip grid with straps further apart than this adds drop inside the block, and the
block's figure must then be measured again with the chip's real straps.

Not yet delivered
-----------------

The hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC) come from a
run that signs off, which has not been made. The figures above are the block's constraints and are
final.
