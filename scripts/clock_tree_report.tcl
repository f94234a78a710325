# Clock tree figures of one database at one corner: clock cells, register arrival, clock power

source [file join [file dirname [info script]] load_timing.tcl]

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# clock cells, from the drivers of every net that reaches a register clock pin
set cells [dict create]
set pending [all_registers -clock_pins -edge_triggered]
set seen [dict create]
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master_name [get_property $cell ref_name]
    if {![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master_name]} {
      continue
    }
    dict set cells [get_full_name $cell] $master_name
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        lappend pending $input
      }
    }
  }
}
set kinds [dict create]
dict for {name master_name} $cells {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set kind [expr {$master_name eq "sg13g2_slgcp_1" ? "clock gates" : "buffers and inverters"}]
  dict incr kinds "$kind count"
  if {![dict exists $kinds "$kind area"]} {
    dict set kinds "$kind area" 0.0
  }
  dict set kinds "$kind area" [expr {[dict get $kinds "$kind area"] + $area}]
}
if {![dict size $kinds]} {
  fail "no clock cell found"
}

# register arrival by clock
set rows {}
foreach clock {clk cfg_clk} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "no register clock arrival on $clock"
  }
  set sorted [lsort -real $times]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  lappend rows [list $clock [llength $sorted] [ns $low] [ns [percentile $sorted 0.05]] \
    [ns [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]] [ns [percentile $sorted 0.95]] [ns $high] \
    [format %.0f [expr {1000 * ($high - $low)}]] [format %.0f [expr {1000 * ([percentile $sorted 0.95] - [percentile $sorted 0.05])}]]]
}

# power of the clock network, with the tool's default activity elsewhere
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
set clock_power ""
foreach line [split $power_text "\n"] {
  if {[regexp {^\s*Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set clock_power $total
  }
}
if {$clock_power eq ""} {
  fail "report_power printed no Clock row"
}

# report
set title "Clock tree, $grade_name, $mode mode, $corner corner"
set text "$title\n[string repeat = [string length $title]]\n\n$session_note\n\n"
append text "Clock cells are the buffers, inverters and gates that drive register clock pins, directly or\n"
append text "through other such cells. Areas in um2.\n\n"
set cell_rows {}
foreach kind {"clock gates" "buffers and inverters"} {
  set count [expr {[dict exists $kinds "$kind count"] ? [dict get $kinds "$kind count"] : 0}]
  set area [expr {[dict exists $kinds "$kind area"] ? [dict get $kinds "$kind area"] : 0.0}]
  lappend cell_rows [list $kind $count [format %.0f $area]]
}
append text [rst_table {Cells Count Area} $cell_rows]\n\n
append text "Late arrival of the rising edge at the register clock pins, in ns, with the 5% derate. Skew\n"
append text "is the largest less the smallest arrival and spread the 95th less the 5th percentile, in ps.\n\n"
append text [rst_table {Clock Registers Min 5% Mean 95% Max "Skew (ps)" "Spread (ps)"} $rows]\n\n
append text "Clock network power: $clock_power W (report_power, default activity).\n"
write_report $report_dir/clock_tree/${mode}_$corner.rst $text
puts "PASS clock-tree $mode $corner"
