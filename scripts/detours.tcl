# Detours: a signal net detours when its routed length is over twice the half perimeter of its pins' box and over it by more than 100 um

source [file join [file dirname [info script]] repository_path.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "detours: FAIL $message"
  exit 1
}

proc um {value} {
  return [format %.1f $value]
}

# Names in the database escape brackets and a literal slash with a backslash.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# The unit of a net is the hierarchy of its driver (u_pass_control/g_lane[2].u_compare_lane).
proc unit_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "(port)"
      }
    }
    return "(no driver)"
  }
  set name [[$driver getInst] getName]
  if {[regexp {^(.*[^\\])/} $name -> prefix]} {
    return [plain $prefix]
  }
  return "(top)"
}

# the run's text goes to the console and to DETOUR_REPORT
proc say {line} {
  puts $line
  lappend ::report_lines $line
}

set ratio_bar 2.0
set margin_um 100.0
set report_lines {}

if {[catch {
  set odb_file [setting DETOUR_ODB ""]
  set mode [setting DETOUR_MODE routed]
  set tsv_file [setting DETOUR_TSV ""]
  set report_file [setting DETOUR_REPORT ""]
  set limit [setting DETOUR_LIMIT 0]
  if {$mode ni {routed guides}} {
    fail "DETOUR_MODE is $mode, not routed or guides"
  }
  if {![string is integer -strict $limit] || $limit < 0} {
    fail "DETOUR_LIMIT is $limit, not a count"
  }
  if {$odb_file eq "" || ![file readable $odb_file]} {
    fail "no database at '$odb_file' (DETOUR_ODB)"
  }

  set start [clock milliseconds]
  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$odb_file holds no block"
  }
  set dbu [$block getDbUnitsPerMicron]

  set measured 0
  set unrouted {}
  set guide_boxes 0
  set excess_total 0.0
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      continue
    }

    # pins' box, from the centres of the pin shapes
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half_perimeter [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]

    if {$mode eq "guides"} {
      # Every guide box is one GCell wide, so its length less its width is the span between the
      # centres of its end GCells. Boxes that only carry a via or a pin add nothing, and boxes
      # that meet at a bend share one GCell, so the sum follows the route on the GCell grid
      # without counting a bend twice. A pin off its GCell's centre can still add up to half a
      # GCell.
      set guides [$net getGuides]
      if {[llength $guides] == 0} {
        lappend unrouted [plain [$net getName]]
        continue
      }
      set length 0
      foreach guide $guides {
        set box [$guide getBox]
        incr length [expr {[$box maxDXDY] - [$box minDXDY]}]
        incr guide_boxes
      }
    } else {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        lappend unrouted [plain [$net getName]]
        continue
      }

      # segment lengths along each path of the wire
      # A path restarts at PATH, SHORT and VWIRE, and a branch restarts at its JUNCTION point.
      # Vias change the layer at the same point, and patches (RECT) are not counted.
      set length 0
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set previous {}
      while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
          break
        }
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne ""} {
            incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          }
          set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
          set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set previous {}
        }
      }
      $decoder -delete
    }
    incr measured

    set length [expr {double($length) / $dbu}]
    set excess [expr {$length - $half_perimeter}]
    if {$length > $ratio_bar * $half_perimeter && $excess > $margin_um} {
      set ratio [expr {$half_perimeter > 0 ? $length / $half_perimeter : "inf"}]
      lappend rows [list [plain [$net getName]] $pins [unit_of $net] $half_perimeter $length $ratio $excess]
      set excess_total [expr {$excess_total + $excess}]
    }
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  if {$mode eq "guides" && $guide_boxes == 0} {
    fail "no global-routing guides in $odb_file"
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] signal nets have no [expr {$mode eq "guides" ? "guides" : "wires"}], first [lindex $unrouted 0]"
  }
  if {$measured == 0} {
    fail "no signal net with two or more pins in $odb_file"
  }
  set rows [lsort -real -decreasing -index 6 $rows]

  # report
  set source [dict get {routed "routed wires" guides "global-routing guides"} $mode]
  say "Detours in [repository_path $odb_file], from the $source"
  say "A net detours when its length is over $ratio_bar times the half perimeter of its pins' box and over it by more than [um $margin_um] um."
  say ""
  say "Signal nets measured: $measured"
  say "Detouring nets:       [llength $rows]"
  say "Total excess length:  [um $excess_total] um"
  say "Run time:             [format %.1f $seconds] s"
  say ""
  if {[llength $rows] > 0} {
    set header {net pins "half perimeter um" "length um" ratio unit}
    set table [list $header]
    foreach row [lrange $rows 0 9] {
      lassign $row name pins unit half_perimeter length ratio
      lappend table [list $name $pins [um $half_perimeter] [um $length] [format %.2f $ratio] $unit]
    }
    set widths [lmap cell $header {string length $cell}]
    foreach line $table {
      set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
    }
    say "Worst [llength [lrange $rows 0 9]] by excess length:"
    foreach line $table {
      say "  [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] "  "]]"
    }
    say ""
  }

  if {$tsv_file ne ""} {
    file mkdir [file dirname $tsv_file]
    set stream [open $tsv_file w]
    puts $stream [join {net pins unit half_perimeter_um length_um ratio excess_um} "\t"]
    foreach row $rows {
      lassign $row name pins unit half_perimeter length ratio excess
      puts $stream [join [list $name $pins $unit [um $half_perimeter] [um $length] [format %.2f $ratio] [um $excess]] "\t"]
    }
    close $stream
    say "Detouring nets written to [repository_path $tsv_file]"
  }

  set count [llength $rows]
  set verdict [expr {$count > $limit ? "FAIL" : "PASS"}]
  say "detours: $verdict $count detouring nets, limit $limit"
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set stream [open $report_file w]
    puts $stream [join $report_lines "\n"]
    close $stream
  }
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  fail "error: $message"
}
