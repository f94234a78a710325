# Release bound of each reset port against the clocks that it reaches

package require json
source [file join [file dirname [info script]] repository_path.tcl]

proc fail {message} {
  puts "FAIL reset-bounds: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Any Tcl error fails the check with its message, not with a bare stack trace.
if {[catch {

# inputs
set design_file [readable [setting RESET_DESIGN]]
set netlist [readable [setting RESET_NETLIST]]
set sdc_file [readable [setting RESET_SDC]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

set stream [open $design_file]
set design [json::json2dict [read $stream]]
close $stream
set resets [list [dict get $design reset port]]
if {[dict exists $design more_resets]} {
  foreach reset [dict get $design more_resets] {
    lappend resets [dict get $reset port]
  }
}

# LEF and Liberty at the slow corner
# OpenROAD links a netlist only against a technology, so the LEFs are read although nothing is placed.
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef [readable $platform_dir/lef/sg13g2_tech.lef]
read_lef [readable $platform_dir/lef/sg13g2_stdcell.lef]
read_liberty [readable $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro [dict get $design macros] {
  read_lef [readable $sram_dir/lef/$macro.lef]
  read_liberty [readable $sram_dir/lib/${macro}_slow_1p08V_125C.lib]
}

# netlist and constraints
read_verilog $netlist
link_design [dict get $design top]
source $sdc_file

# bounds as the timer holds them
set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] reset_bounds_[pid].sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

# set_max_delay commands, continuation lines joined
set commands {}
set command ""
foreach line [split $text "\n"] {
  if {[regexp {^(.*)\\$} $line -> head]} {
    append command "$head "
    continue
  }
  append command $line
  if {[regexp {^\s*set_max_delay\M} $command]} {
    lappend commands [string trim $command]
  }
  set command ""
}

# Length of the bracketed object list at the start of text, 0 if there is none
proc bracketed {text} {
  if {[string index $text 0] ne "\["} {
    return 0
  }
  set depth 0
  for {set index 0} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" {incr depth}
      "\]" {
        if {[incr depth -1] == 0} {
          return [expr {$index + 1}]
        }
      }
    }
  }
  return 0
}

# -from ports and the bound of each command
set bounds [dict create]
set unparsed {}
foreach command $commands {
  set rest [string trim [string range $command [string length set_max_delay] end]]
  set value ""
  set ports {}
  set parsed 1
  while {$rest ne ""} {
    if {[regexp {^-(from|to|through)\s+(.*)$} $rest -> option rest] && [set length [bracketed $rest]]} {
      set objects [string range $rest 0 [expr {$length - 1}]]
      set rest [string trim [string range $rest $length end]]
      if {![regexp {^\[(list|get_ports|get_pins|get_cells|get_clocks|get_nets)\s} $objects]} {
        set parsed 0
        break
      }
      if {$option eq "from"} {
        foreach {match braced bare} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} $objects] {
          lappend ports {*}$braced {*}$bare
        }
      }
    } elseif {[regexp {^-(?:ignore_clock_latency|reset_path|rise|fall)\M\s*(.*)$} $rest -> rest]} {
    } elseif {$value eq "" && [regexp {^([-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)(?:\s+(.*))?$} $rest -> value rest]} {
    } else {
      set parsed 0
      break
    }
  }
  if {!$parsed || $value eq ""} {
    lappend unparsed $command
    continue
  }
  foreach port $ports {
    dict lappend bounds $port $value
  }
}

# each reset against the clocks of the registers that it reaches
set failures [llength $unparsed]
# OpenROAD's console fails on a very long line, so an unparsed command is cut short.
foreach command $unparsed {
  set shown [regsub -all {\s+} $command " "]
  if {[string length $shown] > 150} {
    set shown "[string range $shown 0 149] ..."
  }
  puts "FAIL reset-bounds: unparsed line: $shown"
}
foreach reset $resets {
  set port [get_ports -quiet $reset]
  if {$port eq ""} {
    puts "FAIL reset-bounds: $reset is not a port of [dict get $design top]"
    incr failures
    continue
  }

  set clocks {}
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    if {$name ni $clocks} {
      lappend clocks $name
    }
  }
  if {![llength $clocks]} {
    puts "FAIL reset-bounds: $reset reaches no clocked register"
    incr failures
    continue
  }
  set period [tcl::mathfunc::min {*}[lmap clock $clocks {get_property [get_clocks $clock] period}]]

  set found [expr {[dict exists $bounds $reset] ? [dict get $bounds $reset] : {}}]
  set summary "clocks [join [lsort $clocks] {, }], shortest period [format %.3f $period] ns"
  if {[llength $found] != 1} {
    puts "FAIL reset-bounds: $reset has [llength $found] set_max_delay bounds ([join $found {, }]), one wanted; $summary"
    incr failures
  } elseif {abs([lindex $found 0] - $period) > 0.001} {
    puts "FAIL reset-bounds: $reset bound [format %.3f [lindex $found 0]] ns is not the period; $summary"
    incr failures
  } else {
    puts "PASS reset-bounds: $reset bound [format %.3f [lindex $found 0]] ns; $summary"
  }
}

set sdc_name [repository_path $sdc_file]
if {$failures} {
  fail "$failures problems in $sdc_name"
}
puts "PASS reset-bounds: [llength $resets] resets in $sdc_name on [repository_path $netlist]"

} message]} {
  fail $message
}
exit 0
