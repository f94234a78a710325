SRAM clock leads, 120 MHz grade, func mode, slow corner
=======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Clock is the late arrival at the SRAM's clock pin on its worst read path. The lead seen is the
capture register's early clock arrival on that path, with the reconvergence credit, less the
SRAM's. Slacks are the worst of each check through the read data or into the address, data, mask
and enable pins, in ns.

======================== ========== ============== ========== ========= =========== ==========
Macro                    Clock (ns) Lead seen (ns) Read setup Read hold Input setup Input hold
======================== ========== ============== ========== ========= =========== ==========
u_cell_buffer_0/u_macro  1.671      0.543          1.550      5.130     4.239       0.383
u_cell_buffer_1/u_macro  1.713      0.490          1.441      5.226     4.551       0.490
u_cell_buffer_2/u_macro  1.659      0.484          1.492      5.197     4.734       0.595
u_mean_even_frac/u_macro 1.942      0.240          1.872      4.306     2.081       0.850
u_mean_even_int/u_macro  1.892      0.431          1.930      4.550     2.099       0.663
u_mean_odd_frac/u_macro  1.846      0.465          2.395      4.386     3.042       0.649
u_mean_odd_int/u_macro   2.005      0.135          2.259      4.649     2.689       0.251
u_variance/u_macro       1.424      0.856          1.421      5.322     1.726       0.614
======================== ========== ============== ========== ========= =========== ==========

SRAM clock leads, 120 MHz grade, func mode, fast corner
=======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Clock is the late arrival at the SRAM's clock pin on its worst read path. The lead seen is the
capture register's early clock arrival on that path, with the reconvergence credit, less the
SRAM's. Slacks are the worst of each check through the read data or into the address, data, mask
and enable pins, in ns.

======================== ========== ============== ========== ========= =========== ==========
Macro                    Clock (ns) Lead seen (ns) Read setup Read hold Input setup Input hold
======================== ========== ============== ========== ========= =========== ==========
u_cell_buffer_0/u_macro  0.697      0.208          5.685      1.813     6.601       0.117
u_cell_buffer_1/u_macro  0.718      0.178          5.640      1.867     6.767       0.148
u_cell_buffer_2/u_macro  0.696      0.174          5.653      1.866     6.810       0.195
u_mean_even_frac/u_macro 0.809      0.081          5.794      1.531     5.823       0.304
u_mean_even_int/u_macro  0.782      0.165          5.836      1.614     5.770       0.244
u_mean_odd_frac/u_macro  0.755      0.191          6.012      1.562     6.165       0.220
u_mean_odd_int/u_macro   0.820      0.055          5.966      1.649     5.993       0.081
u_variance/u_macro       0.581      0.341          5.672      1.885     5.590       0.230
======================== ========== ============== ========== ========= =========== ==========

