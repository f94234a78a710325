# SRAM input pins: slew, driver and the driver's distance, one corner

source [file join [file dirname [info script]] load_timing.tcl]

set long_um [setting MAX_WIRE_LENGTH_UM ""]
if {![string is double -strict $long_um]} {
  fail "MAX_WIRE_LENGTH_UM is '$long_um', a length in um wanted"
}
set shown [setting MACRO_PIN_ROWS 15]
set dbu [$block getDbUnitsPerMicron]

# input pins of the macros
set rows {}
set far 0
foreach name $macro_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend drivers $term
      }
    }
    if {[llength $drivers] != 1} {
      fail "[$net getName] at $name/[[$iterm getMTerm] getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    if {$distance > $long_um} {
      incr far
    }

    set pin_name $name/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $pin_name] slew_max]
    set driver_inst [$driver getInst]
    lappend rows [list $pin_name [[$driver_inst getMaster] getName] [$driver_inst getName] $distance $slew]
  }
}
if {[llength $rows] == 0} {
  fail "no macro input pin found"
}

# report
set rows [lsort -real -decreasing -index 4 $rows]
set table {}
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row pin cell driver distance slew
  lappend table [list $pin [format %.3f $slew] [format %.0f $distance] $cell $driver]
}
set text "SRAM input pins, $grade_name, $corner corner, mode $mode\n"
append text [string repeat = [expr {[string length $text] - 1}]]\n\n
append text "$session_note\n\n"
append text "[llength $rows] connected input pins; $far driven from over $long_um um away\
  (distance from driver to pin, Manhattan). The $shown with the highest slew:\n\n"
append text [rst_table {pin "slew ns" "driver distance um" "driver cell" driver} $table]\n
write_report $report_dir/macro_pins_$corner.rst $text
