SRAM input pins, 133 MHz grade, slow corner, mode func
======================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

1743 connected input pins; 13 driven from over 600 um away (distance from driver to pin, Manhattan). The 15 with the highest slew:

================================= ======= ================== ================ =======================================
pin                               slew ns driver distance um driver cell      driver
================================= ======= ================== ================ =======================================
u_cell_buffer_2/u_macro/A_DIN[14] 0.538   456                sg13g2_buf_2     u_cell_buffer_2/place32698
u_cell_buffer_2/u_macro/A_ADDR[7] 0.487   70                 sg13g2_o21ai_1   u_memory_access/_1369_
u_cell_buffer_2/u_macro/A_DIN[2]  0.446   457                sg13g2_buf_2     place32662
u_cell_buffer_1/u_macro/A_ADDR[5] 0.440   425                sg13g2_buf_2     u_cell_buffer_1/place27673
u_cell_buffer_2/u_macro/A_DIN[26] 0.436   465                sg13g2_buf_2     place32670
u_cell_buffer_0/u_macro/A_DIN[28] 0.433   119                sg13g2_buf_2     place32667
u_cell_buffer_1/u_macro/A_DIN[26] 0.433   52                 sg13g2_buf_2     place32670
u_cell_buffer_0/u_macro/A_DIN[16] 0.432   150                sg13g2_sdfrbpq_1 u_framing/cb_write_data\[16\]$_DFF_PN0_
u_cell_buffer_2/u_macro/A_ADDR[2] 0.429   62                 sg13g2_o21ai_1   u_memory_access/_1384_
u_cell_buffer_2/u_macro/A_ADDR[1] 0.427   74                 sg13g2_o21ai_1   u_memory_access/_1387_
u_mean_odd_int/u_macro/B_DIN[5]   0.418   317                sg13g2_buf_2     place28100
u_mean_odd_int/u_macro/B_DIN[3]   0.417   465                sg13g2_buf_2     place28096
u_mean_odd_frac/u_macro/B_BM[2]   0.414   510                sg13g2_buf_2     u_mean_odd_frac/place28230
u_mean_odd_frac/u_macro/B_DIN[2]  0.412   538                sg13g2_buf_2     u_mean_odd_frac/place28188
u_mean_odd_int/u_macro/B_BM[16]   0.410   327                sg13g2_buf_2     place27677
================================= ======= ================== ================ =======================================

