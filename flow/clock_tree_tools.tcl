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
