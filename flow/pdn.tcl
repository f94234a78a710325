# Power grid: Metal1 rails, TopMetal1 stripes as the block's supply pins, Metal5 straps over the SRAMs

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# TopMetal2 is left to the chip, which feeds the TopMetal1 stripes from straps across them, so the
# block has no ring and its supply pins are the stripes themselves.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps across each macro pick
# them up and the TopMetal1 stripes above take them down.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
