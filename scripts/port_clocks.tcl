# Clock arrival at the port registers, over the whole tree and at the SRAMs, one corner and one mode

source [file join [file dirname [info script]] load_timing.tcl]

set bar_ps [setting PORT_SKEW_BAR_PS 500]
if {![string is double -strict $bar_ps] || $bar_ps > 500} {
  fail "PORT_SKEW_BAR_PS is $bar_ps, and it can only tighten the 500 ps derived in the floorplan and clocking note"
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [ns $low] [ns $mean] [ns $high] [format %.0f [expr {($high - $low) * 1000}]]]
}

# late arrival of the rising edge at every flop
# The lockup latches are level-sensitive and left out.
set problems {}
set arrival [dict create]
set clock_of [dict create]
set by_clock [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  if {$name in $macro_names} {
    continue
  }
  set clocks [get_property $pin clocks]
  set time [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![finite $time]} {
    lappend unclocked $name
    continue
  }
  set clock [get_full_name $clocks]
  dict set arrival $name $time
  dict set clock_of $name $clock
  dict lappend by_clock $clock $time
}

if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] flops have no arrival of exactly one clock, [lindex $unclocked 0] first"
}

# whole tree
set tree_rows {}
dict for {clock times} $by_clock {
  lappend tree_rows [list $clock [llength $times] {*}[summary $times]]
}
if {![llength $tree_rows]} {
  lappend problems "no flop has a clock arrival"
}

# port registers by group and clock
set port_rows {}
foreach group {s_pix_* m_pix_* m_rec_* s_cfg_*} {
  set inputs [get_ports -quiet $group -filter "direction == input"]
  set outputs [get_ports -quiet $group -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set times [dict create]
  foreach instance $cells {
    set name [get_full_name $instance]
    if {[dict exists $arrival $name]} {
      dict set times [dict get $clock_of $name] $name [dict get $arrival $name]
    }
  }
  if {![dict size $times]} {
    lappend problems "no port register found for $group"
    lappend port_rows [list $group - 0 "not found" "" "" ""]
    continue
  }
  foreach clock [lsort [dict keys $times]] {
    set values [dict values [dict get $times $clock]]
    set row [list $group $clock [llength $values] {*}[summary $values]]
    if {[lindex $row end] > $bar_ps} {
      lappend problems "$group on $clock spreads [lindex $row end] ps, over $bar_ps ps"
    }
    lappend port_rows $row
  }
}

# SRAM clock pins against their capture registers
# Each clock pin is paired with the registers behind the outputs that it launches, so the write
# port's clock of a two-port SRAM has none.
set macro_rows {}
foreach name [lsort $macro_names] {
  set instance [get_cells $name]
  set read_ports 0
  foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
    set time [get_property $pin arrival_max_rise]
    if {![finite $time]} {
      lappend problems "no clock arrival at [get_full_name $pin]"
      continue
    }
    set outputs {}
    foreach edge [get_timing_edges -from $pin] {
      set to [get_property $edge to_pin]
      if {[get_property $to direction] eq "output"} {
        lappend outputs $to
      }
    }
    set captured {}
    if {[llength $outputs]} {
      foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
        if {[dict exists $arrival [get_full_name $cell]]} {
          lappend captured [dict get $arrival [get_full_name $cell]]
        }
      }
    }
    set row [list $name [get_property $pin lib_pin_name] [ns $time] [llength $captured]]
    if {[llength $captured]} {
      incr read_ports
      set capture_mean [lindex [summary $captured] 1]
      lappend row $capture_mean [ns [expr {$capture_mean - $time}]]
    } else {
      lappend row - -
    }
    lappend macro_rows $row
  }
  if {!$read_ports} {
    lappend problems "no capture register found for $name"
  }
}

# report
set title "Clock arrival, $grade_name, $mode mode, $corner corner"
set text "$title\n[string repeat = [string length $title]]\n\n$session_note\n\n"
append text "Arrival is the late arrival of the rising clock edge at the clock pin, in ns, with the 5% late\n"
append text "derate. Spread is the largest less the smallest, in ps.\n\n"
append text "Port registers capture from an input port or launch to an output port of the group. The\n"
append text "bar is $bar_ps ps of spread within a group and clock (500 ps, derived from the port budgets in\n"
append text "the floorplan and clocking note, Clocks and modes).\n\n"
set header {Ports Clock Registers Min Mean Max "Spread (ps)"}
append text [rst_table $header $port_rows]\n\n
append text "Every flop of the tree, by clock. The lockup latches of the scan chains are left out.\n\n"
set header {Clock Registers Min Mean Max "Spread (ps)"}
append text [rst_table $header $tree_rows]\n\n
append text "SRAM clock pins and the registers that capture their read data. Lead is the mean arrival at\n"
append text "the capture registers less the arrival at the read clock pin. The flow aims at 0.4 ns, and at\n"
append text "0.85 ns for the variance and 0.7 ns for the cell buffers from release 1.2 on.\n\n"
set header {Macro Pin Arrival "Capture registers" "Their mean" "Lead (ns)"}
append text [rst_table $header $macro_rows]\n
write_report $report_dir/port_clocks/${mode}_$corner.rst $text

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "PASS port-clocks $mode $corner"
