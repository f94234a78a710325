# Antenna diodes at the SRAMs, before global routing and after each repair

# The SRAM views carry the gate area of their inputs but check_antennas neither sums the macro's own
# wiring into the net nor sees that a driver reached only through an upper metal protects nothing
# below it. Every SRAM input therefore gets an sg13g2_antennanp in front of its pin, and every gate
# that an SRAM output drives gets one beside it, whatever the router later does with the nets.
# Repair can put a buffer between a pin and its diode, so the step runs again after each repair and
# then only adds a diode where the net has none within reach of the pin.
proc insert_macro_diodes {} {
  global macro_diode_claimed
  array unset macro_diode_claimed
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
        if {[diode_within $net [$pin xMin] [$pin yMin] [expr {$offset + 40 * $dbu}]]} continue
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
        add_diode $block $diode $net $x $y [free_name $block macro_diode_in]
        incr inputs
        continue
      }

      # beside each gate on an output's net
      if {$direction ne "OUTPUT"} continue
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {$load eq $inst || ![$sink isInputSignal] || [[$load getMaster] isBlock]} continue
        if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
        set origin [$load getLocation]
        if {[diode_within $net [lindex $origin 0] [lindex $origin 1] [expr {25 * $dbu}]]} continue
        add_diode $block $diode $net [lindex $origin 0] [lindex $origin 1] [free_name $block macro_diode_out]
        incr gates
      }
    }
  }
  puts "macro diodes: $inputs at SRAM inputs, $gates at gates driven by SRAM outputs"
}

# Claims a diode on the net no further than reach (database units) from x y that no other pin has
# claimed in this pass, so that two pins on one net keep a diode each.
proc diode_within {net x y reach} {
  global macro_diode_claimed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [info exists macro_diode_claimed([$inst getName])]} continue
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy <= $reach} {
      set macro_diode_claimed([$inst getName]) 1
      return 1
    }
  }
  return 0
}

proc free_name {block prefix} {
  global macro_diode_count
  if {![info exists macro_diode_count($prefix)]} {
    set macro_diode_count($prefix) 0
  }
  while {[$block findInst ${prefix}_$macro_diode_count($prefix)] ne "NULL"} {
    incr macro_diode_count($prefix)
  }
  return ${prefix}_$macro_diode_count($prefix)
}

proc add_diode {block master net x y name} {
  global macro_diode_claimed
  set macro_diode_claimed($name) 1
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
