# Trancoso-TMU constraints for the implementation flow from release 1.2 on: the source of
# constraints/flow_133.sdc, which times the block at the 133 MHz grade from synthesis to the ECO.
# constraints/write_sdc.py writes it as this text after a line that sets clk_period. Releases 1.0 and
# 1.1 read constraints/flow.sdc, kept as released.

# Same clocks and budgets as the func mode, but scan_en and test_mode carry no case analysis, so the
# flow also times the scan shift paths and repairs their hold at the functional corners.

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk
# The chip divides clk by 2 and forwards it with rising edges aligned, so cfg_clk is timed as a
# generated clock of clk.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip's divider and its forwarding put up to 0.15 ns of skew between the clk and cfg_clk ports,
# which no tree inside the block can see, so paths between the two clocks carry it on top.
set port_skew 0.15
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -setup [expr {0.25 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [get_ports {m_pix_* m_rec_*}]
set_load 0.020 [get_ports s_cfg_* -filter "direction == output"]
set_load 0.010 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival cfg_clk]

# pixel stream in
set_input_delay {*}$core_clock -max 3.3 [get_ports s_pix_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports s_pix_*]

# pixel results and cell records out
set_output_delay {*}$core_clock -max 4.2 [get_ports {m_pix_* m_rec_*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_pix_* m_rec_*}]

# configuration bus
set bus_inputs [get_ports s_cfg_* -filter "direction == input"]
set bus_outputs [get_ports s_cfg_* -filter "direction == output"]
set_input_delay {*}$bus_clock -max 7.5 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 7.5 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# scan and test
set_input_delay {*}$core_clock -max 3.3 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 3.3 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# test_mode is set once for each mode and never toggles while the clocks run. Left free here it
# would time the reset bypass into the bus ready outputs as if it switched every cycle.
set_false_path -from [get_ports test_mode]

# resets
set_input_delay {*}$core_clock -max 3.3 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$bus_clock -max 3.3 [get_ports cfg_rst_n]
set_input_delay {*}$bus_clock -min 0.0 [get_ports cfg_rst_n]

# Both resets assert asynchronously, so their paths are held to a bound instead of to an edge. With
# test_mode free the flow also sees the synchronizer bypass, which exists only in shift, so the bound
# is the shift period.
set shift_period 20.0
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# Hold does not apply to an asynchronous input. The synchronizers absorb any release time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
