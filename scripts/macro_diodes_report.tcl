# Antenna diodes on the SRAM nets of a database

read_db $::env(DIODES_ODB)
set block [ord::get_db_block]

proc diodes_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc distance {inst x y} {
  set box [$inst getBBox]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set inputs 0
set inputs_bare {}
set gates 0
set gates_bare {}
set worst_input 0.0
set worst_gate 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    set diodes [diodes_on $net]

    # nearest diode to each input pin
    if {$direction eq "INPUT"} {
      incr inputs
      lassign [$iterm getAvgXY] found x y
      set nearest {}
      foreach diode $diodes {
        set nearest [expr {$nearest eq "" ? [distance $diode $x $y] : min($nearest, [distance $diode $x $y])}]
      }
      if {$nearest eq ""} {
        lappend inputs_bare [$inst getName]/[[$iterm getMTerm] getName]
      } else {
        set worst_input [expr {max($worst_input, $nearest)}]
      }
      continue
    }

    # nearest diode to each gate on an output's net
    if {$direction ne "OUTPUT"} continue
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {$load eq $inst || ![$sink isInputSignal] || [[$load getMaster] isBlock]} continue
      if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
      incr gates
      lassign [$sink getAvgXY] found x y
      set nearest {}
      foreach diode $diodes {
        set nearest [expr {$nearest eq "" ? [distance $diode $x $y] : min($nearest, [distance $diode $x $y])}]
      }
      if {$nearest eq ""} {
        lappend gates_bare [$load getName]/[[$sink getMTerm] getName]
      } else {
        set worst_gate [expr {max($worst_gate, $nearest)}]
      }
    }
  }
}

puts [format "SRAM inputs: %d, %d without a diode on their net, nearest diode at most %.1f um from the pin" \
  $inputs [llength $inputs_bare] $worst_input]
puts [format "gates driven by SRAM outputs: %d, %d without a diode on their net, nearest diode at most %.1f um away" \
  $gates [llength $gates_bare] $worst_gate]
foreach pin [lrange [concat $inputs_bare $gates_bare] 0 19] {
  puts "FAIL macro-diodes: no diode on the net of $pin"
}
if {[llength $inputs_bare] || [llength $gates_bare]} {
  exit 1
}
puts "PASS macro-diodes"
