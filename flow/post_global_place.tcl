# After global placement: scan chains by location, then clock gates split by location
source $::env(TMU_FLOW)/scan_stitch.tcl
source $::env(TMU_FLOW)/clock_gate_split.tcl
