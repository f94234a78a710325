# After the outline: scan swap, then the macros

source $::env(TMU_FLOW)/scan_swap.tcl
source $::env(TMU_FLOW)/macros.tcl
