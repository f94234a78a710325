# Trancoso-TMU scan shift mode

# tester clock
# The tester drives both clock ports with one 50 MHz clock in phase, so the divider is out of the path
# and the two are timed as equal clocks.
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock ports are fed by separate branches on the chip, so paths between them keep the same
# 0.15 ns port skew budget as in function.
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

# Shift holds test_mode at 1, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1, so every scan mux selects SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts. With the synchronizers bypassed a reset
# would otherwise reach the bus ready outputs through logic alone, a port-to-port path that cannot
# fit the two 10 ns budgets. Resets are timed in function, through the synchronizers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [get_ports {m_pix_* m_rec_*}]
set_load 0.020 [get_ports s_cfg_* -filter "direction == output"]
set_load 0.010 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival cfg_clk]

# every port gets half the shift period each way
set core_inputs [get_ports {s_pix_* scan_en test_mode scan_in* rst_n}]
set core_outputs [get_ports {m_pix_* m_rec_* scan_out*}]
set bus_inputs [get_ports {s_cfg_* cfg_rst_n} -filter "direction == input"]
set bus_outputs [get_ports s_cfg_* -filter "direction == output"]

set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

