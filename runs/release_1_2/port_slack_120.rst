Port slack, 120 MHz grade, func mode, slow corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, slow corner (slow_1p08V_125C, SRAMs slow_1p08V_125C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/slow_1p08V_125C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    1.514      0.726
m_pix_* (output)                pixel results out, 4.2 ns budget     43    3.172      0.355
m_rec_* (output)                cell records out, 4.2 ns budget      65    2.884      0.400
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    5.627      0.523
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    6.880      0.605
rst_n (input)                   core reset, one clk period           1     1.867      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     10.419     -
s_pix_tvalid to the accept gate gating check of 66 gate copies       1     1.514      1.439
=============================== ==================================== ===== ========== =========

Port slack, 120 MHz grade, func mode, fast corner
=================================================

Database build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb, 120 MHz grade, fast corner (fast_1p32V_m40C, SRAMs fast_1p32V_m55C), mode func (func.sdc), propagated clocks, parasitics extracted, from build/signoff/trancoso_tmu/parasitics/fast_1p32V_m40C.spef.

Worst slack of the paths from each input group or to each output group.

=============================== ==================================== ===== ========== =========
Ports                           Budget                               Count Setup (ns) Hold (ns)
=============================== ==================================== ===== ========== =========
s_pix_* (input)                 pixel stream in, 3.3 ns budget       35    3.556      0.244
m_pix_* (output)                pixel results out, 4.2 ns budget     43    3.591      0.134
m_rec_* (output)                cell records out, 4.2 ns budget      65    3.494      0.154
s_cfg_* (input)                 configuration bus in, 7.5 ns budget  65    7.571      0.152
s_cfg_* (output)                configuration bus out, 7.5 ns budget 41    8.081      0.211
rst_n (input)                   core reset, one clk period           1     3.776      -
cfg_rst_n (input)               bus reset, one cfg_clk period        1     12.155     -
s_pix_tvalid to the accept gate gating check of 66 gate copies       1     3.556      0.503
=============================== ==================================== ===== ========== =========

