# Broadcast and cloned registers with their fanout and setup slack

source [file join [file dirname [info script]] load_timing.tcl]

if {$corner ne "slow" || $mode ne "func"} {
  fail "the register list is taken at the slow corner in func mode, not $corner and $mode"
}

# broadcast registers
# The pass controller holds each per-pass value once, and every lane registers its own copy in the
# stage that uses it. LANE in a name stands for each of the four lanes.
set lanes {0 1 2 3}
set broadcast {
  u_pass_control/pass_phase_x                                   "phase x, source of the lanes' copies"
  u_pass_control/pass_phase_y                                   "phase y, source of the lanes' copies"
  u_pass_control/g_lane[LANE].u_compare_lane/s05_fraction_x     "phase weight x (interpolation)"
  u_pass_control/g_lane[LANE].u_compare_lane/s07_fraction_y     "phase weight y (interpolation)"
  u_pass_control/g_lane[LANE].u_compare_lane/s03_tap_index      "whole phase x (mean tap select)"
  u_pass_control/g_lane[LANE].u_compare_lane/s03_variance_index "nearest phase x (variance tap select)"
  u_pass_control/g_lane[LANE].u_update_lane/s10_source_index    "nearest phase x (cell pixel select)"
  u_pass_control/pass_threshold                                 "threshold coefficient, source"
  u_pass_control/g_lane[LANE].u_compare_lane/s08_threshold      "threshold coefficient (multiplier)"
  u_pass_control/pass_shift                                     "update shift, source"
  u_pass_control/g_lane[LANE].u_update_lane/s11_shift           "update shift (mean and variance term)"
  u_pass_control/g_lane[LANE].u_update_lane/s14_shift           "update shift (variance)"
}

# registers by name
set flops [dict create]
set clones {}
foreach instance [all_registers -cells] {
  set name [get_full_name $instance]
  if {$name in $macro_names} {
    continue
  }
  set register [register_name $name]
  dict lappend flops $register $instance
  # A copy made from placed timing carries a clone or copy index in its name (s08_threshold_clone1).
  if {[regexp -nocase {clone|copy|_dup} [lindex [split $name /] end]]} {
    lappend clones $register
  }
}
set clones [lsort -unique $clones]

# Load pins of a net, and the loads behind any buffers on it.
proc fanout {net} {
  set direct 0
  set real 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr direct
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      if {$output ne ""} {
        incr real [lindex [fanout $output] 1]
      }
    } else {
      incr real
    }
  }
  incr direct [llength [get_ports -quiet -of_objects $net]]
  incr real [llength [get_ports -quiet -of_objects $net]]
  return [list $direct $real]
}

proc register_row {register instances description} {
  set loads 0
  set real_loads 0
  set worst ""
  foreach pin [get_pins -of_objects $instances -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lassign [fanout $net] direct real
    set loads [expr {max($loads, $direct)}]
    set real_loads [expr {max($real_loads, $real)}]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set path [lindex [find_timing_paths -through $worst_pin -path_delay max] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  return [list "``$register``" $description [llength $instances] $loads $real_loads [ns $worst] "``$endpoint``"]
}

# broadcast table
set rows {}
set problems {}
set holds [dict create]
foreach {pattern description} $broadcast {
  set names [list $pattern]
  if {[string match *LANE* $pattern]} {
    set names [lmap lane $lanes {string map [list LANE $lane] $pattern}]
  }
  foreach register $names {
    dict set holds $register $description
    if {![dict exists $flops $register]} {
      lappend problems "no register $register"
      lappend rows [list "``$register``" $description 0 "not found" "" "" ""]
      continue
    }
    set row [register_row $register [dict get $flops $register] $description]
    if {![llength $row]} {
      lappend problems "$register starts no timed path"
      lappend rows [list "``$register``" $description [llength [dict get $flops $register]] "no path" "" "" ""]
      continue
    }
    lappend rows $row
  }
}

# cloned table
set clone_rows {}
foreach register $clones {
  set description copy
  if {[regsub -nocase {_?(clone|copy|dup)_?\d*$} $register "" original] && [dict exists $holds $original]} {
    set description "copy, [dict get $holds $original]"
  }
  set row [register_row $register [dict get $flops $register] $description]
  if {![llength $row]} {
    lappend problems "$register starts no timed path"
    lappend clone_rows [list "``$register``" $description [llength [dict get $flops $register]] "no path" "" "" ""]
    continue
  }
  lappend clone_rows $row
}

# report
set header {Register Holds Bits "Loads per bit" "Through buffers" "Slack (ns)" "Worst endpoint"}
set title "Broadcast and cloned registers, $grade_name"
set text "$title\n[string repeat = [string length $title]]\n\n$session_note\n\n"
append text "Loads are the input pins on a bit's net, the largest over the register's bits. The second\n"
append text "figure counts through buffers to the real loads. Slack is the worst setup slack of the paths\n"
append text "that start at the register.\n\n"
append text "Broadcast registers\n-------------------\n\n"
append text [rst_table $header $rows]\n\n
append text "Cloned registers\n----------------\n\n"
if {[llength $clone_rows]} {
  append text [rst_table $header $clone_rows]\n
} else {
  append text "No register is cloned. The database holds no register with a clone or copy index in its\n"
  append text "name, so each lane still has only the copy of every broadcast register that the RTL gives it.\n"
}
set report_file $report_dir/cloned_registers.rst
write_report $report_file $text

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "PASS cloned-registers"
