SRAM clock leads, 133 MHz grade, func mode, slow corner
=======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Clock is the late arrival at the SRAM's clock pin on its worst read path. The lead seen is the
capture register's early clock arrival on that path, with the reconvergence credit, less the
SRAM's. Slacks are the worst of each check through the read data or into the address, data, mask
and enable pins, in ns.

======================== ========== ============== ========== ========= =========== ==========
Macro                    Clock (ns) Lead seen (ns) Read setup Read hold Input setup Input hold
======================== ========== ============== ========== ========= =========== ==========
u_cell_buffer_0/u_macro  1.671      0.543          0.717      5.130     3.406       0.383
u_cell_buffer_1/u_macro  1.713      0.490          0.608      5.226     3.718       0.490
u_cell_buffer_2/u_macro  1.659      0.484          0.659      5.197     3.901       0.595
u_mean_even_frac/u_macro 1.942      0.240          1.039      4.306     1.248       0.850
u_mean_even_int/u_macro  1.892      0.431          1.097      4.550     1.266       0.663
u_mean_odd_frac/u_macro  1.846      0.465          1.562      4.386     2.209       0.649
u_mean_odd_int/u_macro   2.005      0.135          1.426      4.649     1.856       0.251
u_variance/u_macro       1.424      0.856          0.588      5.322     0.893       0.614
======================== ========== ============== ========== ========= =========== ==========

SRAM clock leads, 133 MHz grade, func mode, fast corner
=======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Clock is the late arrival at the SRAM's clock pin on its worst read path. The lead seen is the
capture register's early clock arrival on that path, with the reconvergence credit, less the
SRAM's. Slacks are the worst of each check through the read data or into the address, data, mask
and enable pins, in ns.

======================== ========== ============== ========== ========= =========== ==========
Macro                    Clock (ns) Lead seen (ns) Read setup Read hold Input setup Input hold
======================== ========== ============== ========== ========= =========== ==========
u_cell_buffer_0/u_macro  0.697      0.208          4.852      1.813     5.768       0.117
u_cell_buffer_1/u_macro  0.718      0.178          4.807      1.867     5.934       0.148
u_cell_buffer_2/u_macro  0.696      0.174          4.820      1.866     5.977       0.195
u_mean_even_frac/u_macro 0.809      0.081          4.961      1.531     4.990       0.304
u_mean_even_int/u_macro  0.782      0.165          5.003      1.614     4.937       0.244
u_mean_odd_frac/u_macro  0.755      0.191          5.179      1.562     5.332       0.220
u_mean_odd_int/u_macro   0.820      0.055          5.133      1.649     5.160       0.081
u_variance/u_macro       0.581      0.341          4.839      1.885     4.757       0.230
======================== ========== ============== ========== ========= =========== ==========

