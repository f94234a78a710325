# Global route capacity by layer

# Metal2 carries most of the pin access and crowds first, so the router keeps more of it in reserve.
# Placement saw a flat 0.3 instead, because these larger shares would inflate its cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SRAMs
# Their Metal4 supply pins and obstructions leave only pieces of Metal4 track across each macro. The
# global router counts them as capacity and sends nets straight over the macro, while the detailed
# router cannot use them and takes those nets round the end of the macro line, up to 1.6 mm long and
# far beyond the buffering done here. Metal4 over each macro is therefore taken out, so that the
# routes, their parasitics and the repair after global routing already go round.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
      -layer Metal4 -adjustment 1.0
  }
}
