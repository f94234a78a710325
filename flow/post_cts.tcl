# After the tree: port budgets follow the real clock arrival, then one round of timing repair

set ::clock_tree_built 1
source $::env(TMU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect
