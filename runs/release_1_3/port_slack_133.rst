Port slack, 133 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/slow_1p08V_125C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    0.601      0.627
m_pix_* (output)                pixel results out, 4.2 ns budget     43    2.326      0.375
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.046      0.445
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    3.331      0.521
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    5.022      0.512
rst_n (input)                   core reset, one clk period           1     1.152      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     8.744      -
s_pix_tvalid to the accept gate gating check of 60 gate copies       1     0.615      1.608
=============================== ==================================== ===== ========== =========

Port slack, 133 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 133 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func_133.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu_133/parasitics/fast_1p32V_m40C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    2.698      0.241
m_pix_* (output)                pixel results out, 4.2 ns budget     43    2.803      0.102
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.668      0.120
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    5.658      0.153
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    6.351      0.197
rst_n (input)                   core reset, one clk period           1     2.939      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     10.492     -
s_pix_tvalid to the accept gate gating check of 60 gate copies       1     2.698      0.582
=============================== ==================================== ===== ========== =========

