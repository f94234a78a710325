# Netlist copy and SRAM pin checks for the four-state bench

lassign $argv netlist output_netlist output_include
if {$output_include eq ""} {
  puts stderr "usage: tclsh prepare_netlist.tcl NETLIST OUTPUT_NETLIST OUTPUT_INCLUDE"
  exit 1
}

set input [open $netlist r]
set lines [split [read $input] "\n"]
close $input

# instances and nets
set instance_pattern {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
set instances [dict create]
set wires [dict create]
foreach line $lines {
  if {[regexp {^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> name]} {
    dict set wires $name 1
  } elseif {[regexp $instance_pattern $line -> master name] && $master ni {module input output inout wire assign}} {
    dict set instances $name $master
  }
}
if {[dict size $instances] == 0} {
  puts stderr "prepare_netlist: no cell instance found in $netlist"
  exit 1
}

# A net that has the name of an instance in the same module is illegal in Verilog and Icarus
# refuses it. Such nets are renamed in the copy, which changes no connection.
set renamed {}
dict for {name master} $instances {
  if {[dict exists $wires $name]} {
    if {[dict exists $wires ${name}_net]} {
      puts stderr "prepare_netlist: net $name shares its name with an instance and ${name}_net is taken"
      exit 1
    }
    lappend renamed $name
  }
}

proc rename_nets {text names} {
  foreach name $names {
    if {[string first $name $text] < 0} {
      continue
    }
    if {[string index $name 0] eq "\\"} {
      set text [string map [list "$name " "${name}_net "] $text]
    } else {
      regsub -all "(^|\[^A-Za-z0-9_\$\\\\\])${name}(?!\[A-Za-z0-9_\$\])" $text "\\1${name}_net" text
    }
  }
  return $text
}

if {[llength $renamed] > 0} {
  set copied {}
  foreach line $lines {
    if {[regexp -indices $instance_pattern $line -> master_range name_range] &&
        [string range $line {*}$master_range] ni {module input output inout wire assign}} {
      set split [expr {[lindex $name_range 1] + 1}]
      set line "[string range $line 0 [expr {$split - 1}]][rename_nets [string range $line $split end] $renamed]"
    } else {
      set line [rename_nets $line $renamed]
    }
    lappend copied $line
  }
  set lines $copied
}

set output [open $output_netlist w]
puts -nonewline $output [join $lines "\n"]
close $output

foreach name $renamed {
  puts "prepare_netlist: WARNING net $name shares its name with an instance, renamed ${name}_net in the copy"
}

# SRAM enable checks
set checks {}
set count 0
dict for {name master} $instances {
  if {![regexp {^RM_IHPSG13_(1P|2P)_} $master -> type]} {
    continue
  }
  incr count
  set ports {A}
  if {$type eq "2P"} {
    lappend ports B
  }
  set label [string trimleft $name \\]
  foreach port $ports {
    foreach pin {MEN WEN REN} {
      lappend checks "    check_known(\"$label ${port}_$pin\", dut.$name .${port}_$pin);"
    }
  }
}

set file [open $output_include w]
puts $file "  localparam int MACRO_COUNT = $count;"
puts $file "  localparam int MACRO_PIN_COUNT = [llength $checks];"
puts $file ""
puts $file "  function automatic void check_macro_pins();"
foreach line $checks {
  puts $file $line
}
puts $file "  endfunction"
close $file

puts "prepare_netlist: [dict size $instances] instances, $count SRAM instances, [llength $renamed] nets renamed"
