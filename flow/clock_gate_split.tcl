# Clock-gate splitting: one gate copy for each small group of nearby registers

# Runs after global placement. A gate that feeds registers spread over the die would need a deep tree
# of its own, which puts its clock pin early by that depth and leaves the gated registers late
# against the free ones. So each gate with more than CLOCK_GATE_FANOUT registers, or with registers
# further apart than CLOCK_GATE_SPAN um (half perimeter), is copied. Every copy takes a compact group
# of them and sits at the group's centre, and the tree builder then reaches the gates and the free
# registers at one depth. Copies share the original's enable, test enable and clock, so the function
# is unchanged. Gates that need no copy move to the centre of their registers too.

global gate_fanout gate_span

set block [ord::get_db_block]
set gate_fanout $::env(CLOCK_GATE_FANOUT)
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {iterm x y} into groups of at most gate_fanout, cutting across the longer side
proc split_sinks {points} {
  global gate_fanout gate_span
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $gate_fanout && $width + $height <= $gate_span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]

  # cut in proportion to the number of groups on each side, so that groups come out full
  set groups [expr {max(2, ($count + $gate_fanout - 1) / $gate_fanout)}]
  set left_groups [expr {$groups / 2}]
  set cut [expr {($count * $left_groups + $groups - 1) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]]] [split_sinks [lrange $sorted $cut end]]]
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst centre} {
  set master [$inst getMaster]
  set x [expr {[lindex $centre 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
set split_gates 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [sink_point $iterm]
    }
  }
  if {![llength $points]} {
    continue
  }
  set groups [split_sinks $points]
  place_at $gate [centre_of [lindex $groups 0]]
  if {[llength $groups] > 1} {
    incr split_gates
  }

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy [centre_of $group]
    incr copies
  }
}

global_connect
puts "Clock-gate splitting: [llength $gates] gates, $split_gates split, $copies copies added, at most $gate_fanout registers a gate within $::env(CLOCK_GATE_SPAN) um"
