Clock arrival, 133 MHz grade, func mode, slow corner
====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        2.286 2.356 2.463 178
m_pix_* clk     43        2.323 2.354 2.399 77
m_rec_* clk     61        2.371 2.383 2.399 29
s_cfg_* cfg_clk 86        2.391 2.437 2.475 84
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 91        2.391 2.436 2.475 84
clk     13031     2.106 2.399 2.644 538
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 1.631   32                2.523      0.892
u_cell_buffer_1/u_macro  A_CLK 1.657   32                2.498      0.841
u_cell_buffer_2/u_macro  A_CLK 1.609   32                2.435      0.826
u_mean_even_frac/u_macro A_CLK 2.028   16                2.418      0.390
u_mean_even_frac/u_macro B_CLK 2.028   0                 -          -
u_mean_even_int/u_macro  A_CLK 2.065   32                2.356      0.291
u_mean_even_int/u_macro  B_CLK 2.065   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 1.958   16                2.304      0.346
u_mean_odd_frac/u_macro  B_CLK 1.958   0                 -          -
u_mean_odd_int/u_macro   A_CLK 1.972   32                2.323      0.351
u_mean_odd_int/u_macro   B_CLK 1.973   0                 -          -
u_variance/u_macro       A_CLK 1.416   32                2.381      0.965
u_variance/u_macro       B_CLK 1.417   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 133 MHz grade, func mode, fast corner
====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        0.948 0.976 1.015 67
m_pix_* clk     43        0.953 0.967 0.985 32
m_rec_* clk     61        0.975 0.979 0.985 10
s_cfg_* cfg_clk 86        0.999 1.016 1.030 30
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 91        0.999 1.017 1.030 30
clk     13031     0.871 0.982 1.075 204
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 0.681   32                1.057      0.376
u_cell_buffer_1/u_macro  A_CLK 0.690   32                1.036      0.346
u_cell_buffer_2/u_macro  A_CLK 0.665   32                1.000      0.335
u_mean_even_frac/u_macro A_CLK 0.840   16                1.019      0.179
u_mean_even_frac/u_macro B_CLK 0.840   0                 -          -
u_mean_even_int/u_macro  A_CLK 0.858   32                0.981      0.123
u_mean_even_int/u_macro  B_CLK 0.858   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 0.808   16                0.955      0.147
u_mean_odd_frac/u_macro  B_CLK 0.808   0                 -          -
u_mean_odd_int/u_macro   A_CLK 0.806   32                0.957      0.151
u_mean_odd_int/u_macro   B_CLK 0.807   0                 -          -
u_variance/u_macro       A_CLK 0.583   32                0.977      0.394
u_variance/u_macro       B_CLK 0.583   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 133 MHz grade, shift mode, slow corner
=====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        2.286 2.356 2.463 178
m_pix_* clk     43        2.323 2.354 2.399 77
m_rec_* clk     61        2.371 2.383 2.399 29
s_cfg_* cfg_clk 85        2.391 2.437 2.475 84
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 91        2.391 2.436 2.475 84
clk     13031     2.106 2.399 2.644 538
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 1.631   32                2.523      0.892
u_cell_buffer_1/u_macro  A_CLK 1.657   32                2.498      0.841
u_cell_buffer_2/u_macro  A_CLK 1.609   32                2.435      0.826
u_mean_even_frac/u_macro A_CLK 2.028   16                2.418      0.390
u_mean_even_frac/u_macro B_CLK 2.028   0                 -          -
u_mean_even_int/u_macro  A_CLK 2.065   32                2.356      0.291
u_mean_even_int/u_macro  B_CLK 2.065   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 1.958   16                2.304      0.346
u_mean_odd_frac/u_macro  B_CLK 1.958   0                 -          -
u_mean_odd_int/u_macro   A_CLK 1.972   32                2.323      0.351
u_mean_odd_int/u_macro   B_CLK 1.973   0                 -          -
u_variance/u_macro       A_CLK 1.416   32                2.381      0.965
u_variance/u_macro       B_CLK 1.417   0                 -          -
======================== ===== ======= ================= ========== =========

Clock arrival, 133 MHz grade, shift mode, fast corner
=====================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late
derate. Spread is the largest less the smallest, in ps.

Port registers capture from an input port or launch to an output port of the group. The
bar is 500 ps of spread within a group and clock (500 ps, derived from the port budgets in
the floorplan and clocking note, Clocks and modes).

======= ======= ========= ===== ===== ===== ===========
Ports   Clock   Registers Min   Mean  Max   Spread (ps)
======= ======= ========= ===== ===== ===== ===========
s_pix_* clk     73        0.948 0.976 1.015 67
m_pix_* clk     43        0.953 0.967 0.985 32
m_rec_* clk     61        0.975 0.979 0.985 10
s_cfg_* cfg_clk 85        0.999 1.016 1.030 30
======= ======= ========= ===== ===== ===== ===========

Every flop of the tree, by clock. The lockup latches of the scan chains are left out.

======= ========= ===== ===== ===== ===========
Clock   Registers Min   Mean  Max   Spread (ps)
======= ========= ===== ===== ===== ===========
cfg_clk 91        0.999 1.017 1.030 30
clk     13031     0.871 0.982 1.075 204
======= ========= ===== ===== ===== ===========

SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at
the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at
0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.

======================== ===== ======= ================= ========== =========
Macro                    Pin   Arrival Capture registers Their mean Lead (ns)
======================== ===== ======= ================= ========== =========
u_cell_buffer_0/u_macro  A_CLK 0.681   32                1.057      0.376
u_cell_buffer_1/u_macro  A_CLK 0.690   32                1.036      0.346
u_cell_buffer_2/u_macro  A_CLK 0.665   32                1.000      0.335
u_mean_even_frac/u_macro A_CLK 0.840   16                1.019      0.179
u_mean_even_frac/u_macro B_CLK 0.840   0                 -          -
u_mean_even_int/u_macro  A_CLK 0.858   32                0.981      0.123
u_mean_even_int/u_macro  B_CLK 0.858   0                 -          -
u_mean_odd_frac/u_macro  A_CLK 0.808   16                0.955      0.147
u_mean_odd_frac/u_macro  B_CLK 0.808   0                 -          -
u_mean_odd_int/u_macro   A_CLK 0.806   32                0.957      0.151
u_mean_odd_int/u_macro   B_CLK 0.807   0                 -          -
u_variance/u_macro       A_CLK 0.583   32                0.977      0.394
u_variance/u_macro       B_CLK 0.583   0                 -          -
======================== ===== ======= ================= ========== =========

