# Antenna diodes at the SRAMs, before global routing

# The SRAM views carry the gate area of their inputs but check_antennas neither sums the macro's own
# wiring into the net nor sees that a driver reached only through an upper metal protects nothing
# below it. Every SRAM input therefore gets an sg13g2_antennanp in front of its pin, and every gate
# that an SRAM output drives gets one beside it, whatever the router later does with the nets.
proc insert_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set offset [expr {round(($::env(FLOORPLAN_PIN_HALO) + 2.0) * $dbu)}]
  set inputs 0
  set gates 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]

      # in front of an input pin, outside the pin halo
      if {$direction eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$box yMin]} {
          set y [expr {[$box yMin] - $offset}]
        } elseif {[$pin yMax] >= [$box yMax]} {
          set y [expr {[$box yMax] + $offset}]
        } elseif {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - $offset}]
        } else {
          set x [expr {[$box xMax] + $offset}]
        }
        add_diode $block $diode $net $x $y macro_diode_in_$inputs
        incr inputs
        continue
      }

      # beside each gate on an output's net
      if {$direction ne "OUTPUT"} continue
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {$load eq $inst || ![$sink isInputSignal] || [[$load getMaster] isBlock]} continue
        set origin [$load getLocation]
        add_diode $block $diode $net [lindex $origin 0] [lindex $origin 1] macro_diode_out_$gates
        incr gates
      }
    }
  }
  puts "macro diodes: $inputs at SRAM inputs, $gates at gates driven by SRAM outputs"
}

proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
