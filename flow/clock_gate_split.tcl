# Clock-gate splitting: one gate copy for each small group of nearby registers

# Runs after global placement. A gate that feeds registers spread over the die would need a deep tree
# of its own, which puts its clock pin early by that depth and leaves the gated registers late
# against the free ones. So each gate with more than CLOCK_GATE_FANOUT registers, or with registers
# further apart than CLOCK_GATE_SPAN um (half perimeter), is copied. Every copy takes a compact group
# of them and sits at the group's centre, and the tree builder then reaches the gates and the free
# registers at one depth. Copies share the original's enable, test enable and clock, so the function
# is unchanged. Gates that need no copy move to the centre of their registers too.

# With CLOCK_GATE_TREE set, a gate whose registers do not fit one such group drives a small tree
# instead: its registers are cut into leaves of at most 8 within CLOCK_GATE_SPAN, each leaf gets a
# CLOCK_GATE_BUFFER, and one gate copy drives at most CLOCK_GATE_TREE_FANOUT (default 8) of those
# buffers within CLOCK_GATE_TREE_SPAN.
# The tree above the gates then sees one sink for up to 64 registers, and the buffers below a gate
# switch only in the cycles that it is enabled. A gate's clock pin then comes ahead of its registers
# by the tree's depth, which its enable loses from the gating check, so the gates named in
# CLOCK_GATE_DIRECT keep split copies.

global gate_fanout gate_span gate_dbu gate_trees tree_copies tree_buffers

set block [ord::get_db_block]
set gate_dbu [$block getDbUnitsPerMicron]
set gate_fanout $::env(CLOCK_GATE_FANOUT)
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * $gate_dbu}]
set gate_tree [expr {[info exists ::env(CLOCK_GATE_TREE)] && $::env(CLOCK_GATE_TREE) ne "" && $::env(CLOCK_GATE_TREE)}]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {iterm x y} into groups of at most gate_fanout, cutting across the longer side
proc split_sinks {points {fanout ""} {span ""}} {
  global gate_fanout gate_span
  if {$fanout eq ""} {
    set fanout $gate_fanout
  }
  if {$span eq ""} {
    set span $gate_span
  }
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]

  # cut in proportion to the number of groups on each side, so that groups come out full
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set left_groups [expr {$groups / 2}]
  set cut [expr {($count * $left_groups + $groups - 1) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [split_sinks [lrange $sorted $cut end] $fanout $span]]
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

# one gate copy for up to 8 leaf buffers, each for up to 8 registers
proc build_gate_tree {gate points} {
  global gate_dbu gate_trees tree_copies tree_buffers
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
  set leaf_span [expr {$::env(CLOCK_GATE_SPAN) * $gate_dbu}]
  set tree_span [expr {$::env(CLOCK_GATE_TREE_SPAN) * $gate_dbu}]
  incr gate_trees

  set leaves {}
  foreach group [split_sinks $points 8 $leaf_span] {
    incr tree_buffers
    set name "[$gate getName]_leaf[llength $leaves]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    set centre [centre_of $group]
    place_at $buffer $centre
    lappend leaves [list [$buffer findITerm A] {*}$centre]
  }

  set tree_fanout [expr {[info exists ::env(CLOCK_GATE_TREE_FANOUT)] ? $::env(CLOCK_GATE_TREE_FANOUT) : 8}]
  set index 0
  foreach group [split_sinks $leaves $tree_fanout $tree_span] {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      [$copy findITerm GCLK] connect $net
      incr tree_copies
    }
    foreach point $group {
      [lindex $point 0] connect $net
    }
    place_at $copy [centre_of $group]
    incr index
  }
}

# gates
set gate_trees 0
set tree_copies 0

set tree_buffers 0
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
  if {$gate_tree && [llength $groups] > 1 && [$gate getName] ni $::env(CLOCK_GATE_DIRECT)} {
    build_gate_tree $gate $points
    continue
  }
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
if {$gate_tree} {
  puts "Clock-gate trees: $gate_trees gates drive trees, with $tree_copies more copies and $tree_buffers leaf buffers ($::env(CLOCK_GATE_BUFFER))"
}
