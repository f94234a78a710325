# Trancoso-TMU functional mode: the source of constraints/func.sdc (120 MHz) and
# constraints/func_133.sdc (133 MHz). constraints/write_sdc.py writes each grade's file as this text
# after a line that sets clk_period; every figure that follows a clock period is written from it.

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

# In function test_mode is 0, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# In function scan_en is 0, so the scan muxes select D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# resets
set_input_delay {*}$core_clock -max 3.3 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$bus_clock -max 3.3 [get_ports cfg_rst_n]
set_input_delay {*}$bus_clock -min 0.0 [get_ports cfg_rst_n]

# rst_n asserts asynchronously and is released through tmu_reset_sync, so its paths are held to one
# clk period instead of to an edge. The bounds are read from the clocks, so that they follow the grade.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
# cfg_rst_n likewise, held to one cfg_clk period. The timer gives a generated clock its period only
# when it first updates timing, and 0 before, so the bound is taken as twice the clk period.
set_max_delay [expr {2 * [get_property [get_clocks clk] period]}] -ignore_clock_latency -from [get_ports cfg_rst_n]

# Hold does not apply to an asynchronous input. The synchronizers absorb any release time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
