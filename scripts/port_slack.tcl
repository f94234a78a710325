# Worst setup and hold slack of each port group, one corner and one mode

source [file join [file dirname [info script]] load_timing.tcl]

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return -
  }
  return [ns [get_property [lindex $paths 0] slack]]
}

# groups of the port budgets
set groups {
  s_pix_* input  "pixel stream in, 3.3 ns budget"
  m_pix_* output "pixel results out, 4.2 ns budget"
  m_rec_* output "cell records out, 4.2 ns budget"
  s_cfg_* input  "configuration bus in, 7.5 ns budget"
  s_cfg_* output "configuration bus out, 7.5 ns budget"
  rst_n   input  "core reset, one clk period"
  cfg_rst_n input "bus reset, one cfg_clk period"
}

set rows {}
foreach {pattern direction what} $groups {
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    fail "no $direction port matches $pattern"
  }
  if {$direction eq "input"} {
    set through [list -from $ports]
  } else {
    set through [list -to $ports]
  }
  lappend rows [list "$pattern ($direction)" $what [llength $ports] \
    [worst_slack -path_delay max {*}$through] [worst_slack -path_delay min {*}$through]]
}

# the pixel accept gate, whose enable comes from s_pix_tvalid
set gate_pins [get_pins -quiet u_framing/u_accept_gate/u_cell*/GATE]
if {![llength $gate_pins]} {
  fail "no pixel accept gate (u_framing/u_accept_gate/u_cell*)"
}
lappend rows [list "s_pix_tvalid to the accept gate" "gating check of [llength $gate_pins] gate copies" 1 \
  [worst_slack -path_delay max -from [get_ports s_pix_tvalid] -to $gate_pins] \
  [worst_slack -path_delay min -from [get_ports s_pix_tvalid] -to $gate_pins]]

set title "Port slack, $grade_name, $mode mode, $corner corner"
set header {Ports Budget Count {Setup (ns)} {Hold (ns)}}
set text "$title
[string repeat = [string length $title]]

$session_note

Worst slack of the paths from each input group or to each output group.

[rst_table $header $rows]
"
write_report $report_dir/port_slack/${mode}_$corner.rst $text
