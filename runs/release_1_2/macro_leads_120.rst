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
u_cell_buffer_0/u_macro  1.631      0.623          1.189      5.101     4.002       0.307
u_cell_buffer_1/u_macro  1.657      0.590          1.565      5.138     4.170       0.658
u_cell_buffer_2/u_macro  1.609      0.545          1.529      5.136     4.026       0.514
u_mean_even_frac/u_macro 2.028      0.083          1.543      4.326     2.304       0.887
u_mean_even_int/u_macro  2.065      0.041          1.723      4.560     2.696       0.313
u_mean_odd_frac/u_macro  1.958      0.259          2.366      4.527     2.559       0.649
u_mean_odd_int/u_macro   1.972      0.126          2.284      4.684     2.892       0.253
u_variance/u_macro       1.416      0.894          1.436      5.295     2.933       0.649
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
u_cell_buffer_0/u_macro  0.681      0.251          5.547      1.794     6.529       0.098
u_cell_buffer_1/u_macro  0.690      0.231          5.698      1.813     6.587       0.232
u_cell_buffer_2/u_macro  0.665      0.220          5.691      1.829     6.553       0.185
u_mean_even_frac/u_macro 0.840      0.027          5.672      1.509     5.856       0.303
u_mean_even_int/u_macro  0.858      0.013          5.758      1.599     6.014       0.111
u_mean_odd_frac/u_macro  0.808      0.110          6.002      1.613     6.039       0.206
u_mean_odd_int/u_macro   0.806      0.055          5.977      1.655     6.160       0.088
u_variance/u_macro       0.583      0.360          5.686      1.869     6.059       0.239
======================== ========== ============== ========== ========= =========== ==========

