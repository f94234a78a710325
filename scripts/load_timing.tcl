# Timing session on the final database, one corner and one mode

source [file join [file dirname [info script]] repository_path.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

proc ns {value} {
  return [format %.3f $value]
}

# report table
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] " "]]
  }
  return [join [linsert [lappend lines $rule] 2 $rule] "\n"]
}

# OpenROAD garbles a long string in one puts, so the console gets the report line by line.
proc write_report {path text} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream $text
  close $stream
  puts ""
  foreach line [split $text "\n"] {
    puts $line
  }
  puts "Written to [repository_path $path]"
}

# Yosys names a flop after its register and bit (s05_fraction_x[0]$_DFF_P_), so the register is the
# name without the bit and the cell suffix.
proc register_name {instance_name} {
  regexp {^(.*?)(\[\d+\])?(\$_[A-Z0-9_]+_)?$} $instance_name -> stem
  return $stem
}

# speed grade
# One layout is signed off at two grades, and only the functional mode's SDC differs between them.
set grade [setting REPORT_GRADE 120]
set grades {
  120 {suffix "" name "120 MHz" period 8.333}
  133 {suffix _133 name "133 MHz" period 7.5}
}
if {![dict exists $grades $grade]} {
  fail "REPORT_GRADE is $grade, one of [dict keys $grades] wanted"
}
set grade_suffix [dict get $grades $grade suffix]
set grade_name "[dict get $grades $grade name] grade"

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set results [setting REPORT_RESULTS $root/build/flow/results/ihp-sg13g2/trancoso_tmu/base]
set odb_file [file normalize [setting REPORT_ODB $results/6_final.odb]]
set spef [setting SPEF $root/build/signoff/trancoso_tmu$grade_suffix/parasitics]
set report_dir [file normalize [setting REPORT_DIR $root/build/reports$grade_suffix]]
set corner [setting REPORT_CORNER slow]
set mode [setting REPORT_MODE func]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_lib_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The kit's SRAMs have no Liberty at -40 C, so the fast corner takes their -55 C view.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  fail "REPORT_CORNER is $corner, slow or fast wanted"
}
lassign [dict get $corner_views $corner] cell_view macro_view
set sdc_file $root/constraints/[expr {$mode eq "func" ? "func$grade_suffix" : $mode}].sdc
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# database and Liberty
read_db $odb_file
set block [ord::get_db_block]
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$cell_view.lib]
set macro_names {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    lappend macro_names [$instance getName]
    set file $sram_lib_dir/[$master getName]_$macro_view.lib
    if {$file ni $liberty_files} {
      lappend liberty_files $file
    }
  }
}
foreach file $liberty_files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  read_liberty $file
}

# constraints
# The SDC measures the tree for its port budgets only when it is told that the tree is built.
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "$sdc_file: $message"
}
if {$mode eq "func" && abs([get_property [get_clocks clk] period] - [dict get $grades $grade period]) > 0.001} {
  fail "$sdc_file sets clk to [get_property [get_clocks clk] period] ns, not the $grade_name's period"
}
set_operating_conditions -analysis_type on_chip_variation

# parasitics
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement (SPEF=placement), not extracted"
} elseif {$spef eq "estimate"} {
  source $platform_dir/setRC.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "SPEF=estimate needs a global-routed database: $message"
  }
  set parasitics "estimated from the global routes (SPEF=estimate), not extracted"
} else {
  set spef_file [file normalize [file join $spef $cell_view.spef]]
  if {![file readable $spef_file]} {
    fail "no parasitics at $spef_file; run the sign-off timing first or set SPEF=estimate on a global-routed database"
  }
  if {[file mtime $spef_file] < [file mtime $odb_file]} {
    fail "$spef_file is older than $odb_file"
  }

  # The sign-off extraction writes a flat layout with '|' as divider, because '/' is part of the names.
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
  if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file: $message"
  }
  sta::set_path_divider /
  set parasitics "extracted, from [repository_path $spef_file]"
}

set session_note "Database [repository_path $odb_file], $grade_name, $corner corner ($cell_view, SRAMs $macro_view),\
  mode $mode ([file tail $sdc_file]), propagated clocks, parasitics $parasitics."
puts $session_note
