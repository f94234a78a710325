# Second repair after the incremental reroutes

# The stock step repairs against the first global route, and then reroutes the nets that the repair
# and legalization touched. Some of those nets go round the macro lines, longer than the repair saw
# them, so slew, capacitance and setup are repaired once more against the routes as they now stand,
# and wires over MAX_WIRE_LENGTH_UM get a buffer (config.mk).
proc report_repair_state {when} {
  puts [format "%s: %d slew, %d capacitance, %d fanout violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

estimate_parasitics -global_routing
report_repair_state "before the second repair"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_first_repair.odb

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_2.rpt

# diodes where the repair put a buffer between a pin and its diode
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) eq "1"} {
  source $::env(TMU_FLOW)/macro_diodes.tcl
  global_route -start_incremental
  insert_macro_diodes
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
  global_connect
}

estimate_parasitics -global_routing
report_repair_state "after the second repair"

# guides for detailed routing, as the nets now stand
write_guides $::env(RESULTS_DIR)/route.guide
global_connect
