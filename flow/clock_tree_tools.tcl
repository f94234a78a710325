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
# drivers (tree cell outputs), registers (clock pins of flops and latches), macros and gates (clock
# pins of the gates where the walk stops).
proc walk_tree {net {through_gates 1}} {
  set tree [dict create drivers {} registers {} macros {} gates {}]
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
        dict lappend tree gates $iterm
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

# Gates and the registers below them
# Result: list of {gate clock_iterm register_iterms} for every clock gate reached from the net.
proc gated_groups {net} {
  set groups {}
  foreach iterm [dict get [walk_tree $net 0] gates] {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend groups [list $gate $iterm [dict get [walk_tree $gated] registers]]
    }
  }
  return $groups
}

# Move gates within the tree so that their registers arrive with the free registers, at the late
# arrival of the session's corners. A gate whose registers come early by more than the tolerance gets
# sg13g2_buf_1 in front of its clock pin, or two in a row when it is early by more than 0.18 ns. One that comes late moves to the net above its leaf buffer
# where that brings it closer and the net has room under the fanout limit of 8. The new buffers
# overlap their gates until the next detailed placement. The suffix keeps the names of a later round
# apart, and refresh brings the parasitics up to date after the edits.
proc gate_errors {root} {
  set target [mean_arrival [dict get [walk_tree $root 0] registers]]
  set errors {}
  foreach group [gated_groups $root] {
    lassign $group gate clock_pin registers
    if {[llength $registers]} {
      lappend errors [list $gate $clock_pin [expr {[mean_arrival $registers] - $target}]]
    }
  }
  return [list $target $errors]
}

proc error_range {errors} {
  set values [lsort -real [lmap entry $errors {lindex $entry 2}]]
  set count [llength $values]
  return [format "5%% %.3f, 95%% %.3f ns" [lindex $values [expr {int(0.05 * $count)}]] \
    [lindex $values [expr {int(0.95 * $count)}]]]
}

proc balance_gated_registers {clock tolerance {suffix {}} {refresh {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  lassign [gate_errors $root] target errors
  if {![llength $errors]} {
    return
  }
  set before [error_range $errors]

  set moved 0
  set delayed 0
  foreach entry $errors {
    lassign $entry gate clock_pin error
    set net [$clock_pin getNet]
    if {$error < -$tolerance} {
      # about 0.12 ns a buffer at slow
      set count [expr {$error < -0.18 ? 2 : 1}]
      set box [$gate getBBox]
      for {set index 1} {$index <= $count} {incr index} {
        set name "[$gate getName]_clock_delay$suffix[expr {$index > 1 ? $index : {}}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set delayed_net [odb::dbNet_create $block ${name}_net]
        $delayed_net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $delayed_net
        [$buffer findITerm X] connect $delayed_net
      }
      incr delayed
    } elseif {$error > $tolerance} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [[$driver getInst] getMaster]]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent eq "NULL" || [llength [$parent getITerms]] > 8 || [$parent getFirstOutput] eq "NULL"} {
        continue
      }
      set gain [expr {[late_arrival $driver] - [late_arrival [$parent getFirstOutput]]}]
      if {abs($error - $gain) < $error} {
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moved
      }
    }
  }
  uplevel 1 $refresh

  lassign [gate_errors $root] target errors
  puts [format "Gate balance %s: %d gates, error to the free registers %s before, %s after; %d moved up a level, %d delayed; free registers at %.3f ns" \
    $clock [llength $errors] $before [error_range $errors] $moved $delayed $target]
}
