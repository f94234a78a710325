# SRAM clock leads as the timing checks see them, one corner and one mode

source [file join [file dirname [info script]] load_timing.tcl]

# clock latencies and slack of the worst path of a check
# A path that launches at the SRAM reads its clock as the source latency and the register's as the
# target latency, so the lead that its setup check sees is target less source, with the
# reconvergence credit added.
proc worst_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -digits 3
  set report [sta::redirect_string_end]
  set latencies {}
  set pessimism 0.0
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend latencies $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return {}
  }
  if {[llength $latencies] != 2} {
    fail "a path of [join $args] shows [llength $latencies] clock network delays, 2 wanted"
  }
  lassign $latencies source target
  return [list $slack $source $target $pessimism]
}

set rows {}
foreach name [lsort $macro_names] {
  set outputs [get_pins $name/*_DOUT*]
  set inputs {}
  foreach pattern {*_ADDR* *_DIN* *_BM* *_MEN *_WEN *_REN} {
    lappend inputs {*}[get_pins -quiet $name/$pattern]
  }
  set row [list $name]

  # reads, setup and hold
  set read [worst_path -path_delay max -through $outputs]
  if {![llength $read]} {
    fail "$name: no read path"
  }
  lassign $read slack source target pessimism
  lappend row [ns $source] [ns [expr {$target + $pessimism - $source}]] [ns $slack]
  set read_hold [worst_path -path_delay min -through $outputs]
  lappend row [ns [lindex $read_hold 0]]

  # address, data, mask and enables, setup and hold
  set write [worst_path -path_delay max -to $inputs]
  set write_hold [worst_path -path_delay min -to $inputs]
  if {![llength $write] || ![llength $write_hold]} {
    fail "$name: no path to its inputs"
  }
  lappend row [ns [lindex $write 0]] [ns [lindex $write_hold 0]]
  lappend rows $row
}

set header {Macro {Clock (ns)} {Lead seen (ns)} {Read setup} {Read hold} {Input setup} {Input hold}}
set title "SRAM clock leads, $grade_name, $mode mode, $corner corner"
set text "$title
[string repeat = [string length $title]]

$session_note

Clock is the late arrival at the SRAM's clock pin on its worst read path. The lead seen is the
capture register's early clock arrival on that path, with the reconvergence credit, less the
SRAM's. Slacks are the worst of each check through the read data or into the address, data, mask
and enable pins, in ns.

[rst_table $header $rows]
"
write_report $report_dir/macro_leads/${mode}_$corner.rst $text
