Port slack, 133 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    0.681      0.726
m_pix_* (output)                pixel results out, 4.2 ns budget     43    2.339      0.355
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.051      0.400
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    3.961      0.523
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    5.214      0.605
rst_n (input)                   core reset, one clk period           1     1.034      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     8.753      -
s_pix_tvalid to the accept gate gating check of 66 gate copies       1     0.681      1.439
=============================== ==================================== ===== ========== =========

Port slack, 133 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    2.723      0.244
m_pix_* (output)                pixel results out, 4.2 ns budget     43    2.758      0.134
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.661      0.154
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    5.905      0.152
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    6.415      0.211
rst_n (input)                   core reset, one clk period           1     2.943      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     10.489     -
s_pix_tvalid to the accept gate gating check of 66 gate copies       1     2.723      0.503
=============================== ==================================== ===== ========== =========

