SRAM input pins, 133 MHz grade, slow corner, mode func
======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

1743 connected input pins; 9 driven from over 600 um away (distance from driver to pin, Manhattan). The 15 with the highest slew:

================================= ======= ================== ============== ==========================
pin                               slew ns driver distance um driver cell    driver
================================= ======= ================== ============== ==========================
u_cell_buffer_2/u_macro/A_MEN     0.525   101                sg13g2_o21ai_1 u_memory_access/_1453_
u_cell_buffer_2/u_macro/A_ADDR[3] 0.464   74                 sg13g2_o21ai_1 u_memory_access/_1416_
u_cell_buffer_2/u_macro/A_ADDR[2] 0.453   78                 sg13g2_o21ai_1 u_memory_access/_1418_
u_cell_buffer_1/u_macro/A_ADDR[0] 0.445   409                sg13g2_buf_2   u_cell_buffer_1/place27424
u_cell_buffer_1/u_macro/A_ADDR[2] 0.440   411                sg13g2_buf_2   u_cell_buffer_1/place27426
u_cell_buffer_2/u_macro/A_DIN[20] 0.436   509                sg13g2_buf_2   place32430
u_cell_buffer_1/u_macro/A_DIN[20] 0.434   90                 sg13g2_buf_2   place32430
u_cell_buffer_2/u_macro/A_ADDR[0] 0.434   80                 sg13g2_o21ai_1 u_memory_access/_1422_
u_cell_buffer_0/u_macro/A_DIN[7]  0.433   90                 sg13g2_buf_2   place32396
u_mean_odd_frac/u_macro/B_BM[4]   0.429   567                sg13g2_buf_2   u_mean_odd_frac/place28020
u_mean_odd_int/u_macro/B_BM[26]   0.426   407                sg13g2_buf_2   place27452
u_mean_odd_int/u_macro/B_BM[24]   0.422   420                sg13g2_buf_2   place27448
u_cell_buffer_1/u_macro/A_ADDR[6] 0.416   391                sg13g2_buf_2   u_cell_buffer_1/place27430
u_mean_odd_frac/u_macro/B_DIN[0]  0.415   530                sg13g2_buf_2   u_mean_odd_frac/place27967
u_cell_buffer_0/u_macro/A_DIN[12] 0.414   146                sg13g2_buf_2   place32449
================================= ======= ================== ============== ==========================

