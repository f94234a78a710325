# Supply feed points for the IR analysis, written as the sources of the sign-off configuration's [power] table

# The chip feeds the block's TopMetal1 stripes from TopMetal2 straps that cross them. The integration
# notes assume straps every STRAP_PITCH um for each net, VDD and VSS alternating, the first VDD strap
# STRAP_PITCH / 4 above the die's lower edge. Each crossing of a strap with a stripe of its own net
# is one feed point.
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(STRAP_PITCH) * $dbu}]
set die [$block getDieArea]

set lines {}
foreach {net_name first} [list VDD [expr {$pitch / 4}] VSS [expr {3 * $pitch / 4}]] {
  set stripes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $stripes]} {
    error "no TopMetal1 stripe on $net_name"
  }
  set points {}
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe x y0 y1
    for {set y [expr {[$die yMin] + $first}]} {$y < [$die yMax]} {set y [expr {$y + $pitch}]} {
      if {$y > $y0 && $y < $y1} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set rows {}
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    lappend rows [join [lrange $points $index [expr {$index + 3}]] ", "]
  }
  lappend lines "sources.$net_name = \[\n  [join $rows ",\n  "],\n\]"
  puts "$net_name: [llength $stripes] stripes, [llength $points] feed points"
}
set output [open $::env(SOURCES_FILE) w]
puts $output [join $lines "\n"]
close $output
