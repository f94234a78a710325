# Worst slack at the probe ports, on the block itself or on one copy of its views, one corner and one mode

set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set sdc_name [expr {[info exists ::env(VIEWS_SDC_NAME)] ? $::env(VIEWS_SDC_NAME) : $mode}]
set corner $::env(VIEWS_CORNER)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir

if {$side eq "block"} {
  source [file join [file dirname [info script]] corner.tcl]

  # Every driver with a load must carry parasitics. Unread inputs, the tree's dummy loads and unused
  # SRAM outputs drive nets without wires, which have nothing to annotate.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "no parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets [get_full_name [get_ports $name]]]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "$count drivers without parasitics, [llength $loaded] of them with a load"
  if {[llength $loaded]} {
    error "no parasitics at [llength $loaded] loaded drivers at the $corner corner, [lindex $loaded 0] first"
  }
} else {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(VIEWS_LEF)
  read_liberty -max $::env(VIEWS_MODEL_DIR)/trancoso_tmu_${mode}_$corner.lib
  read_liberty -min $::env(VIEWS_MODEL_DIR)/trancoso_tmu_${mode}_${corner}_min.lib
  read_verilog $::env(VIEWS_WRAPPER)
  link_design trancoso_tmu_chip
}

# probe constraints
# The mode's clocks, uncertainty, exceptions and port delays, the same on both sides. Port delays
# count from the clock port here, since the reference registers exist only inside the block. The
# model carries no derate and no driving cell, so neither does the block here.
set stream [open $::env(VIEWS_DIR)/trancoso_tmu_$sdc_name.sdc]
set lines [split [read $stream] "\n"]
close $stream
set probe_lines {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|current_design)\s} $line]} {
    continue
  }
  lappend probe_lines [regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
}
set probe_sdc $check_dir/probe_${side}_${sdc_name}_$corner.sdc
set stream [open $probe_sdc w]
puts $stream [join $probe_lines "\n"]
close $stream
read_sdc $probe_sdc

# slack
set stream [open $check_dir/${side}_${sdc_name}_$corner.tsv w]
foreach name $::env(VIEWS_PROBES_$mode) {
  set port [get_ports $name]
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set slack none
    foreach end [find_timing_paths $from_to $port -path_delay $delay -group_path_count 1] {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    puts $stream "$name $check $slack"
  }
}
close $stream
