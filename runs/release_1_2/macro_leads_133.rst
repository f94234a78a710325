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
u_cell_buffer_0/u_macro  1.631      0.623          0.356      5.101     3.169       0.307
u_cell_buffer_1/u_macro  1.657      0.590          0.732      5.138     3.337       0.658
u_cell_buffer_2/u_macro  1.609      0.545          0.696      5.136     3.193       0.514
u_mean_even_frac/u_macro 2.028      0.083          0.710      4.326     1.471       0.887
u_mean_even_int/u_macro  2.065      0.041          0.890      4.560     1.863       0.313
u_mean_odd_frac/u_macro  1.958      0.259          1.533      4.527     1.726       0.649
u_mean_odd_int/u_macro   1.972      0.126          1.451      4.684     2.059       0.253
u_variance/u_macro       1.416      0.894          0.603      5.295     2.100       0.649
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
u_cell_buffer_0/u_macro  0.681      0.251          4.714      1.794     5.696       0.098
u_cell_buffer_1/u_macro  0.690      0.231          4.865      1.813     5.754       0.232
u_cell_buffer_2/u_macro  0.665      0.220          4.858      1.829     5.720       0.185
u_mean_even_frac/u_macro 0.840      0.027          4.839      1.509     5.023       0.303
u_mean_even_int/u_macro  0.858      0.013          4.925      1.599     5.181       0.111
u_mean_odd_frac/u_macro  0.808      0.110          5.169      1.613     5.206       0.206
u_mean_odd_int/u_macro   0.806      0.055          5.144      1.655     5.327       0.088
u_variance/u_macro       0.583      0.360          4.853      1.869     5.226       0.239
======================== ========== ============== ========== ========= =========== ==========

