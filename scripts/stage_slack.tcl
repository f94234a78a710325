# Worst setup slack by stage of the path from the cell-buffer read to the template write

source [file join [file dirname [info script]] load_timing.tcl]

if {$corner ne "slow" || $mode ne "func"} {
  fail "the stage table is taken at the slow corner in func mode, not $corner and $mode"
}
set stages [setting STAGES {00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16}]

# A stage register that drives an output port of the pass controller directly is named after the
# port by synthesis, so these are counted in their stage by the port's name.
set renamed {
  u_pass_control/cb_read_addr           00 s00_beat
  u_pass_control/cb_read_enable         00 s00_valid
  u_pass_control/cb_read_slot           00 s00_slot
  u_pass_control/mean_even_read_addr    00 s00_mean_even_addr
  u_pass_control/mean_odd_read_addr     00 s00_mean_odd_addr
  u_pass_control/mean_read_enable       00 s00_mean_read_enable
  u_pass_control/var_read_addr          00 s00_variance_addr
  u_pass_control/var_read_enable        00 s00_variance_read_enable
  u_pass_control/pixel_first            11 s11_pass_start
  u_pass_control/pixel_valid            11 s11_valid
  u_pass_control/pixel_row_start        11 s11_word_first
  u_pass_control/mean_even_write_enable 15 s15_mean_even_write_enable
  u_pass_control/mean_odd_write_enable  15 s15_mean_odd_write_enable
  u_pass_control/delta_valid            15 s15_variance_write_enable
  u_pass_control/delta_word             15 s15_word
  u_pass_control/update_done            16 s16_update_done
}

# Stage registers that synthesis removed, with the reason. A stage left with none of its own is
# reported as removed instead of failing.
set removed {
  u_pass_control/s00_word 00 "merged with the word bits of the read addresses, which always hold the same value"
}

# registers by stage
set members [dict create]
foreach stage $stages {
  dict set members $stage {}
}
set renamed_stage [dict create]
foreach {register stage rtl_name} $renamed {
  dict set renamed_stage $register $stage
}
set renamed_found {}
foreach instance [all_registers -cells] {
  set register [register_name [get_full_name $instance]]
  if {[dict exists $renamed_stage $register]} {
    set stage [dict get $renamed_stage $register]
    lappend renamed_found $register
  } elseif {![regexp {(?:^|/)s(\d\d)_[^/]*$} $register -> stage]} {
    continue
  }
  if {[dict exists $members $stage]} {
    dict lappend members $stage $instance
  }
}
set problems {}
foreach {register stage rtl_name} $renamed {
  if {$register ni $renamed_found} {
    lappend problems "no register $register (s$stage, $rtl_name in the RTL); the renamed list is out of date"
  }
}

proc worst_pin {pins} {
  set worst ""
  set worst_slack ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

# slack into and out of each stage
set rows {}
set negative 0
foreach stage $stages {
  set registers [dict get $members $stage]
  if {![llength $registers]} {
    set reasons {}
    foreach {register removed_stage reason} $removed {
      if {$removed_stage eq $stage} {
        lappend reasons "[file tail $register] $reason"
      }
    }
    if {[llength $reasons]} {
      lappend rows [list s$stage 0 removed [join $reasons "; "] "" ""]
    } else {
      lappend problems "no register of stage s$stage"
      lappend rows [list s$stage 0 "not found" "" "" ""]
    }
    continue
  }

  set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
  lassign [worst_pin $data_pins] into_pin into_slack
  set output_pins [get_pins -of_objects $registers -filter "direction == output"]
  lassign [worst_pin $output_pins] out_pin out_slack
  if {$into_pin eq "" || $out_pin eq ""} {
    lappend problems "stage s$stage has no timed path into or out of its registers"
    lappend rows [list s$stage [llength $registers] "no path" "" "" ""]
    continue
  }
  set path [lindex [find_timing_paths -through $out_pin -path_delay max] 0]
  if {$path eq ""} {
    lappend problems "no path through [get_full_name $out_pin]"
    lappend rows [list s$stage [llength $registers] "no path" "" "" ""]
    continue
  }
  set out_end [get_full_name [get_property $path endpoint]]

  if {$into_slack < 0 || $out_slack < 0} {
    incr negative
    lappend problems "stage s$stage has negative setup slack"
  }
  lappend rows [list s$stage [llength $registers] [ns $into_slack] "``[get_full_name $into_pin]``" \
                  [ns $out_slack] "``$out_end``"]
}

# report
set header {Stage Registers "Slack in (ns)" "Endpoint in" "Slack out (ns)" "Endpoint out"}
set title "Stage slack, $grade_name"
set text "$title\n[string repeat = [string length $title]]\n\n$session_note\n\n"
append text "Slack in is the worst setup slack of the paths that end at the D pins of the stage's registers,\n"
append text "slack out the worst of the paths that start at them.\n\n"
append text [rst_table $header $rows]\n\n
append text "Registers that synthesis named after a port of the pass controller are counted in their stage:\n"
append text [join [lmap {register stage rtl_name} $renamed {string cat "``[file tail $register]`` ($rtl_name)"}] ", "].\n\n
append text "Removed by synthesis: [join [lmap {register stage reason} $removed {string cat "``[file tail $register]``, $reason"}] "; "].\n\n"
append text "$negative of [llength $stages] stages have negative setup slack.\n"
set report_file $report_dir/stage_slack.rst
write_report $report_file $text

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "PASS stage-slack"
