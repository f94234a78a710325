# Cells and area per unit, from a synthesized or floorplanned database

# Tie cells are counted as repair_tie_fanout will leave them, one for each pin they drive. Scan area
# takes every flop at the area of its scan twin, which is the area that the floorplan is sized from.

foreach name {FLOW_ODB FLOW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth report: $name is not set"
  }
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set fields {cells area ties tie_area buffers flops scan_area macros macro_area}

proc add {unit field value} {
  global sum
  if {![info exists sum($unit,cells)]} {
    foreach name $::fields { set sum($unit,$name) 0 }
  }
  set sum($unit,$field) [expr {$sum($unit,$field) + $value}]
}

# per unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  # A unit is a top-level instance, or a lane inside one.
  set path [split $name /]
  set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
  if {[llength $path] > 2 && [string match {g_lane\\\[*} [lindex $path 1]]} {
    set unit [join [lrange $path 0 1] /]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  if {[$master isBlock]} {
    add $unit macros 1
    add $unit macro_area $area
    continue
  }

  set copies 1
  if {[string match sg13g2_tie* $master_name]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      incr copies [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set copies [expr {max($copies, 1)}]
    add $unit ties $copies
    add $unit tie_area [expr {$copies * $area}]
  }
  add $unit cells $copies
  add $unit area [expr {$copies * $area}]

  set scan_cell_area $area
  if {[dict exists $scan_twin $master_name]} {
    add $unit flops 1
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set scan_cell_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  } elseif {[string match sg13g2_sdf* $master_name]} {
    add $unit flops 1
  }
  add $unit scan_area [expr {$copies * $scan_cell_area}]
  if {[string match sg13g2_buf_* $master_name]} {
    add $unit buffers 1
  }
}

# table
set units [lsort -unique [lmap key [array names sum *,cells] { string range $key 0 end-6 }]]
set out [open $::env(FLOW_REPORT) w]
set format "%-48s %8s %8s %8s %7s %11s %11s %11s"
puts $out "Cells and area per unit of [file tail $::env(FLOW_ODB)]"
puts $out "Ties are counted after fanout repair. Logic cells leave out ties and buffers."
puts $out ""
puts $out [format $format unit cells "no ties" logic flops "area um2" "no ties" "scan um2"]
foreach unit [concat $units total] {
  if {$unit ne "total"} {
    if {$sum($unit,cells) == 0} continue
    foreach field $fields { add total $field $sum($unit,$field) }
  }
  set no_ties [expr {$sum($unit,cells) - $sum($unit,ties)}]
  puts $out [format $format $unit $sum($unit,cells) $no_ties [expr {$no_ties - $sum($unit,buffers)}] \
    $sum($unit,flops) [format %.0f $sum($unit,area)] \
    [format %.0f [expr {$sum($unit,area) - $sum($unit,tie_area)}]] [format %.0f $sum($unit,scan_area)]]
}
puts $out ""
puts $out [format "macros: %d, %.0f um2" $sum(total,macros) $sum(total,macro_area)]
close $out
