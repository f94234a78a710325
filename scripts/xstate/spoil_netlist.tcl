# Netlist copy in which the flop behind one output keeps its unknown start state

lassign $argv netlist port output_netlist
if {$output_netlist eq ""} {
  puts stderr "usage: tclsh spoil_netlist.tcl NETLIST PORT OUTPUT_NETLIST"
  exit 1
}

set input [open $netlist r]
set lines [split [read $input] "\n"]
close $input

# cell instances with their line range and pins
set instance_pattern {^\s*(sg13g2_\S+|RM_\S+)\s+(\\\S+|\S+)\s*\(}
set instances {}
set start -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$start < 0 && [regexp $instance_pattern $line -> master name]} {
    set start $index
    set block ""
  }
  if {$start >= 0} {
    append block $line "\n"
    if {[regexp {\)\s*;\s*$} $line]} {
      set pins [dict create]
      foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $block] {
        dict set pins $pin $net
      }
      lappend instances [list $start $index $master $name $pins]
      set start -1
    }
  }
}

proc driver {net} {
  global instances
  foreach instance $instances {
    lassign $instance first last master name pins
    foreach pin {X Y Q Q_N GCLK} {
      if {[dict exists $pins $pin] && [dict get $pins $pin] eq $net} {
        return $instance
      }
    }
  }
  return {}
}

# walk back through buffers to the flop
set net $port
set flop {}
for {set step 0} {$step < 16} {incr step} {
  set instance [driver $net]
  if {$instance eq {}} {
    break
  }
  lassign $instance first last master name pins
  if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
    set flop $instance
    break
  }
  if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
    break
  }
  set net [dict get $pins A]
}
if {$flop eq {}} {
  puts stderr "spoil_netlist: no flop found behind $port through buffers"
  exit 1
}

# The flop loses its reset and loads its own output, so it holds X for the whole run. A flop that
# only lost its reset would load a known D on the first clock edge of the reset and hide the fault.
lassign $flop first last master name pins
set q [dict get $pins Q]
if {[string index $q 0] eq "\\"} {
  append q " "
}
set block [join [lrange $lines $first $last] "\n"]
set spoiled $block
if {![regsub {\.RESET_B\([^()]*\)} $spoiled {.RESET_B(1'b1)} spoiled] ||
    ![regsub {\.D\([^()]*\)} $spoiled ".D($q)" spoiled]} {
  puts stderr "spoil_netlist: cannot rewrite the pins of $name"
  exit 1
}

set output [open $output_netlist w]
puts -nonewline $output [join [concat [lrange $lines 0 [expr {$first - 1}]] [list $spoiled] [lrange $lines [expr {$last + 1}] end]] "\n"]
close $output

puts "spoil_netlist: $port is driven by $master $name, now with RESET_B tied high and D from its own Q ($q)"
