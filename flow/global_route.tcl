# Before global routing

source $::env(TMU_FLOW)/layer_adjustments.tcl

# antenna diodes at the SRAMs
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) eq "1"} {
  source $::env(TMU_FLOW)/macro_diodes.tcl
  insert_macro_diodes
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
  global_connect
}
