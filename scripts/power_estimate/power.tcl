# Workload power of one database at the typical corner

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

# Database names put a backslash before every bracket that is not a bus subscript, and the netlist
# and the SAIF do not, so every name is compared and written without them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set odb_file $::env(POWER_ODB)
set out $::env(POWER_OUT)
set activity_file $::env(POWER_ACTIVITY)
set sdc_file $::env(POWER_SDC)
set liberty_files $::env(POWER_LIBERTY)
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set minimum_coverage 0.95
foreach file [list $odb_file $activity_file $sdc_file {*}$liberty_files {*}$spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {

# Liberty and database
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]

# constraints
# The SDC propagates the clocks only when it is told that the tree is built.
set ::clock_tree_built 1
source $sdc_file

# parasitics
if {$spef_file ne ""} {
  set stream [open $spef_file]
  set divider ""
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  if {$divider eq ""} {
    fail "$spef_file has no *DIVIDER line in its header"
  }
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "extracted, $spef_file"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The project's fitted wire values exist for the slow and fast corners only, with capacitance 1.12
  # and 0.88 times nominal and the same resistance, so their mean is the typical value.
  set fitted [dict create]
  set stream [open $::env(POWER_LAYER_RC)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(set_(?:layer|wire)_rc) -corner (slow|fast) (.*) -resistance (\S+)(?: -capacitance (\S+))?$} \
        $line -> command corner target resistance capacitance]} {
      dict set fitted "$command $target" $corner [list $resistance $capacitance]
    }
  }
  close $stream
  if {![dict size $fitted]} {
    fail "no wire values in $::env(POWER_LAYER_RC)"
  }
  dict for {target corners} $fitted {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      fail "$target in $::env(POWER_LAYER_RC) lacks the slow or fast value"
    }
    lassign [dict get $corners slow] slow_resistance slow_capacitance
    lassign [dict get $corners fast] fast_resistance fast_capacitance
    set values [list -resistance [expr {($slow_resistance + $fast_resistance) / 2.0}]]
    if {$slow_capacitance ne ""} {
      lappend values -capacitance [expr {($slow_capacitance + $fast_capacitance) / 2.0}]
    }
    {*}$target {*}$values
  }
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# net activity from the workload
set activity [dict create]
set stream [open $activity_file]
gets $stream header
if {$header ne "net\tdensity_per_s\tduty"} {
  fail "$activity_file does not start with the net activity header"
}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] net density duty
  dict set activity $net [list $density $duty]
}
close $stream

# Every traced net must be one of the database's. The netlist writer adds _NC1, _NC2 and so on for
# unconnected outputs (such as unused SRAM data bits), and those are the only exception.
set database_nets [dict create]
foreach net [$block getNets] {
  dict set database_nets [plain [$net getName]] 1
}
set unmatched {}
set placeholders 0
foreach net [dict keys $activity] {
  if {[dict exists $database_nets $net]} {
    continue
  }
  if {[regexp {^_NC\d+$} $net]} {
    incr placeholders
  } else {
    lappend unmatched $net
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] traced nets are not in the database, such as [lrange $unmatched 0 4]"
}

# activity on every connected pin
file mkdir $out
set pin_table [open $out/activity.tsv w]
puts $pin_table "pin\tdensity_per_s\tduty"
set missing [open $out/missing_pins.txt w]
set pins 0
set covered 0
set clock_pins 0
set clock_covered 0
set clock_nets [dict create]
foreach instance [sta::network_leaf_instances] {
  set instance_name [plain [get_full_name $instance]]
  foreach pin [get_pins -quiet -of_objects $instance] {
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} {
      continue
    }
    set net_name [plain [get_full_name $net]]
    set clock [sta::is_clock $pin]
    incr pins
    incr clock_pins $clock
    if {$clock} {
      dict set clock_nets $net_name 1
    }
    if {![dict exists $activity $net_name]} {
      puts $missing "$instance_name/[get_property $pin lib_pin_name] $net_name"
      continue
    }
    lassign [dict get $activity $net_name] density duty
    sta::set_power_pin_activity $pin $density $duty
    puts $pin_table "$instance_name/[get_property $pin lib_pin_name]\t$density\t$duty"
    incr covered
    incr clock_covered $clock
  }
}
close $pin_table
close $missing
set stream [open $out/clock_nets.txt w]
puts $stream [join [lsort [dict keys $clock_nets]] "\n"]
close $stream

# power per leaf instance
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set instance_total 0.0
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set power [sta::instance_power $instance $scene]
  set instance_total [expr {$instance_total + [lindex $power 3]}]
  puts $table [join [list [plain [get_full_name $instance]] $cell {*}$power] "\t"]
}
close $table

# summary
report_power -digits 4 > $out/report_power.txt
set stream [open $out/report_power.txt]
set report [read $stream]
close $stream
set pin_share [expr {$pins ? double($covered) / $pins : 0.0}]
set clock_share [expr {$clock_pins ? double($clock_covered) / $clock_pins : 0.0}]
set summary [list \
  "Database $odb_file" \
  "Typical corner, mode func ([file tail $sdc_file]), propagated clocks, parasitics $parasitics" \
  "Activity $activity_file" \
  "" \
  [string trimright $report] \
  "" \
  [format "total of the instance table: %.3f mW" [expr {1e3 * $instance_total}]] \
  [format "pins with activity: %d of %d connected pins (%.2f%%)" $covered $pins [expr {100 * $pin_share}]] \
  [format "clock pins with activity: %d of %d (%.2f%%)" $clock_covered $clock_pins [expr {100 * $clock_share}]]]
set stream [open $out/summary.txt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

if {$pins == 0 || $clock_pins == 0} {
  fail "no connected pins or no clock pins found"
}
if {$pin_share < $minimum_coverage || $clock_share < $minimum_coverage} {
  fail [format "coverage under %.0f%%: pins %.2f%%, clock pins %.2f%%" [expr {100 * $minimum_coverage}] \
    [expr {100 * $pin_share}] [expr {100 * $clock_share}]]
}

} message]} {
  fail $message
}
puts "POWER PASS"
