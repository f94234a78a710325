# Procedures shared by the clock-tree scripts

proc tree_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [tree_pin $iterm] arrival_max_rise]
}

proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [$master getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk a clock net down through buffers and, unless told otherwise, gates. Result: dict with keys
# drivers (tree cell outputs), registers (clock pins of flops and latches) and macros.
proc walk_tree {net {through_gates 1}} {
  set tree [dict create drivers {} registers {} macros {}]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        dict lappend tree macros $iterm
      } elseif {!$through_gates && [$master getName] eq "sg13g2_slgcp_1"} {
        continue
      } elseif {[is_tree_cell $master]} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          # dummy loads from the tree builder drive nothing
          set output [output_of $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            dict lappend tree drivers $output
            lappend pending [$output getNet]
          }
        }
      } else {
        dict lappend tree registers $iterm
      }
    }
  }
  return $tree
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Clock nets whose registers lie far apart
# Capture registers at an SRAM's pins line its whole edge, and one leaf of the tree that reaches such
# a row across 1 mm gives its clock pins more slew than sign-off allows (150 ps at the typical
# corner). Each leaf net of the clk tree (one that drives no tree buffer) that spans more than span_um
# (half perimeter) gets one buffer for each group of its loads within half that width. Buffers and nets are named here,
# because insert_buffer crashes while making up a name.
proc split_clock_leaves {span_um prefix} {
  set block [ord::get_db_block]
  set leaf_span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set split_nets 0
  set buffers 0
  foreach driver [dict get [walk_tree [$block findNet clk] 0] drivers] {
    set net [$driver getNet]
    set loads {}
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [pin_xy $iterm] x y
        lappend loads [list $iterm $x $y]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          set trunk 1
        }
      }
    }
    if {$trunk || [llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span} {
      continue
    }

    # Groups are cut along the longer side. A leaf that comes out as one group is left alone, since
    # a buffer in front of it would only add a level, and add it again in every later round.
    set axis [expr {$width >= $height ? 1 : 2}]
    set groups {}
    set group {}
    set start 0
    foreach load [lsort -integer -index $axis $loads] {
      if {[llength $group] && [lindex $load $axis] - $start > $leaf_span / 2} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $load $axis]
      }
      lappend group $load
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }
    incr split_nets

    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set pins [lmap load $group {tree_pin [lindex $load 0]}]
      incr buffers
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CLOCK_LEAF_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_buffer_$buffers -net_name ${prefix}_net_$buffers
    }
  }
  puts "Clock leaves: $split_nets nets over $span_um um split with $buffers buffers"
}
