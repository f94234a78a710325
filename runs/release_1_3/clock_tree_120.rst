Clock tree, 120 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1467  45249
buffers and inverters 6030  67189
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     1.424 2.288 2.408 2.561 2.738 1313      273
cfg_clk 92        2.339 2.342 2.418 2.475 2.477 138       133
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 3.58e-02 W (report_power, default activity).

Clock tree, 120 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1467  45249
buffers and inverters 6030  67189
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     0.581 0.940 0.985 1.044 1.105 524       104
cfg_clk 92        0.973 0.974 1.009 1.031 1.032 59        57
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 5.49e-02 W (report_power, default activity).

Clock tree, 120 MHz grade, shift mode, slow corner
==================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1467  45249
buffers and inverters 6030  67189
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     1.424 2.288 2.408 2.561 2.738 1313      273
cfg_clk 92        2.339 2.342 2.418 2.475 2.477 138       133
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 1.50e-02 W (report_power, default activity).

Clock tree, 120 MHz grade, shift mode, fast corner
==================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1467  45249
buffers and inverters 6030  67189
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     0.581 0.940 0.985 1.044 1.105 524       104
cfg_clk 92        0.973 0.974 1.009 1.031 1.032 59        57
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 2.30e-02 W (report_power, default activity).

