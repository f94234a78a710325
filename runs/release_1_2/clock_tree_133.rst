Clock tree, 133 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1491  45990
buffers and inverters 6161  67937
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     1.416 2.297 2.398 2.532 2.644 1228      234
cfg_clk 91        2.391 2.391 2.436 2.472 2.475 84        81
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 4.04e-02 W (report_power, default activity).

Clock tree, 133 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1491  45990
buffers and inverters 6161  67937
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     0.583 0.945 0.982 1.030 1.075 492       85
cfg_clk 91        0.999 1.000 1.017 1.029 1.030 30        30
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 6.20e-02 W (report_power, default activity).

Clock tree, 133 MHz grade, shift mode, slow corner
==================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1491  45990
buffers and inverters 6161  67937
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     1.416 2.297 2.398 2.532 2.644 1228      234
cfg_clk 91        2.391 2.391 2.436 2.472 2.475 84        81
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 1.52e-02 W (report_power, default activity).

Clock tree, 133 MHz grade, shift mode, fast corner
==================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode shift (shift.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Clock cells are the buffers, inverters and gates that drive register clock pins, directly or
through other such cells. Areas in um2.

===================== ===== =====
Cells                 Count Area
===================== ===== =====
clock gates           1491  45990
buffers and inverters 6161  67937
===================== ===== =====

Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew
is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.

======= ========= ===== ===== ===== ===== ===== ========= ===========
Clock   Registers Min   5%    Mean  95%   Max   Skew (ps) Spread (ps)
======= ========= ===== ===== ===== ===== ===== ========= ===========
clk     13044     0.583 0.945 0.982 1.030 1.075 492       85
cfg_clk 91        0.999 1.000 1.017 1.029 1.030 30        30
======= ========= ===== ===== ===== ===== ===== ========= ===========

Clock network power: 2.34e-02 W (report_power, default activity).

