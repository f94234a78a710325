Port slack, 120 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    1.434      0.627
m_pix_* (output)                pixel results out, 4.2 ns budget     43    3.159      0.375
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.879      0.445
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    4.997      0.521
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    6.688      0.512
rst_n (input)                   core reset, one clk period           1     1.985      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     10.410     -
s_pix_tvalid to the accept gate gating check of 60 gate copies       1     1.448      1.608
=============================== ==================================== ===== ========== =========

Port slack, 120 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    3.531      0.241
m_pix_* (output)                pixel results out, 4.2 ns budget     43    3.636      0.102
m_rec_* (output)                cell records out, 4.2 ns budget      65    3.501      0.120
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    7.324      0.153
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    8.017      0.197
rst_n (input)                   core reset, one clk period           1     3.772      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     12.158     -
s_pix_tvalid to the accept gate gating check of 60 gate copies       1     3.531      0.582
=============================== ==================================== ===== ========== =========

