Clock arrival, 120 MHz grade, func mode, slow corner
====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        2.319 2.378 2.445 126
m_pix_* clk     43        2.273 2.308 2.373 101
m_rec_* clk     61        2.191 2.360 2.380 189
s_cfg_* cfg_clk 87        2.339 2.419 2.477 138
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 92        2.339 2.418 2.477 138
clk     13031     2.111 2.409 2.738 627
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 1.671   32                2.510      0.839
u_cell_buffer_1/u_macro  A_CLK 1.713   32                2.456      0.743
u_cell_buffer_2/u_macro  A_CLK 1.659   32                2.408      0.749
u_mean_even_frac/u_macro A_CLK 1.942   16                2.426      0.484
u_mean_even_frac/u_macro B_CLK 1.942   0                 -          -
u_mean_even_int/u_macro  A_CLK 1.892   32                2.414      0.522
u_mean_even_int/u_macro  B_CLK 1.892   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 1.846   16                2.375      0.529
u_mean_odd_frac/u_macro  B_CLK 1.847   0                 -          -
u_mean_odd_int/u_macro   A_CLK 2.005   32                2.370      0.365
u_mean_odd_int/u_macro   B_CLK 2.005   0                 -          -
u_variance/u_macro       A_CLK 1.424   32                2.386      0.962
u_variance/u_macro       B_CLK 1.425   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 120 MHz grade, func mode, fast corner
====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        0.955 0.986 1.015 59
m_pix_* clk     43        0.936 0.947 0.966 30
m_rec_* clk     61        0.888 0.960 0.967 79
s_cfg_* cfg_clk 87        0.973 1.008 1.032 59
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 92        0.973 1.009 1.032 59
clk     13031     0.866 0.985 1.105 239
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 0.697   32                1.045      0.348
u_cell_buffer_1/u_macro  A_CLK 0.718   32                1.006      0.288
u_cell_buffer_2/u_macro  A_CLK 0.696   32                0.979      0.283
u_mean_even_frac/u_macro A_CLK 0.809   16                0.993      0.184
u_mean_even_frac/u_macro B_CLK 0.809   0                 -          -
u_mean_even_int/u_macro  A_CLK 0.782   32                0.985      0.203
u_mean_even_int/u_macro  B_CLK 0.782   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 0.755   16                0.971      0.216
u_mean_odd_frac/u_macro  B_CLK 0.755   0                 -          -
u_mean_odd_int/u_macro   A_CLK 0.820   32                0.970      0.150
u_mean_odd_int/u_macro   B_CLK 0.820   0                 -          -
u_variance/u_macro       A_CLK 0.581   32                0.968      0.387
u_variance/u_macro       B_CLK 0.581   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 120 MHz grade, shift mode, slow corner
=====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        2.319 2.378 2.445 126
m_pix_* clk     43        2.273 2.308 2.373 101
m_rec_* clk     61        2.191 2.360 2.380 189
s_cfg_* cfg_clk 87        2.339 2.419 2.477 138
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 92        2.339 2.418 2.477 138
clk     13031     2.111 2.409 2.738 627
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 1.671   32                2.510      0.839
u_cell_buffer_1/u_macro  A_CLK 1.713   32                2.456      0.743
u_cell_buffer_2/u_macro  A_CLK 1.659   32                2.408      0.749
u_mean_even_frac/u_macro A_CLK 1.942   16                2.426      0.484
u_mean_even_frac/u_macro B_CLK 1.942   0                 -          -
u_mean_even_int/u_macro  A_CLK 1.892   32                2.414      0.522
u_mean_even_int/u_macro  B_CLK 1.892   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 1.846   16                2.375      0.529
u_mean_odd_frac/u_macro  B_CLK 1.847   0                 -          -
u_mean_odd_int/u_macro   A_CLK 2.005   32                2.370      0.365
u_mean_odd_int/u_macro   B_CLK 2.005   0                 -          -
u_variance/u_macro       A_CLK 1.424   32                2.386      0.962
u_variance/u_macro       B_CLK 1.425   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 120 MHz grade, shift mode, fast corner
=====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        0.955 0.986 1.015 59
m_pix_* clk     43        0.936 0.947 0.966 30
m_rec_* clk     61        0.888 0.960 0.967 79
s_cfg_* cfg_clk 87        0.973 1.008 1.032 59
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 92        0.973 1.009 1.032 59
clk     13031     0.866 0.985 1.105 239
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 0.697   32                1.045      0.348
u_cell_buffer_1/u_macro  A_CLK 0.718   32                1.006      0.288
u_cell_buffer_2/u_macro  A_CLK 0.696   32                0.979      0.283
u_mean_even_frac/u_macro A_CLK 0.809   16                0.993      0.184
u_mean_even_frac/u_macro B_CLK 0.809   0                 -          -
u_mean_even_int/u_macro  A_CLK 0.782   32                0.985      0.203
u_mean_even_int/u_macro  B_CLK 0.782   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 0.755   16                0.971      0.216
u_mean_odd_frac/u_macro  B_CLK 0.755   0                 -          -
u_mean_odd_int/u_macro   A_CLK 0.820   32                0.970      0.150
u_mean_odd_int/u_macro   B_CLK 0.820   0                 -          -
u_variance/u_macro       A_CLK 0.581   32                0.968      0.387
u_variance/u_macro       B_CLK 0.581   0                 -          -
======================== ===== ======= ================= ========== =========

