# Scan stitching: balanced chains by location, with a lockup latch where a chain leaves cfg_clk

# Runs after global placement. Each chain takes a vertical strip of the core and runs up its west
# half and down its east half, so that both ends sit near the scan pins on the south edge.

# ORFS sources hooks inside a procedure, so names shared with the procedures here are global.
global row_band

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set row_band [expr {30 * $dbu}]

proc is_bterm {object} {
  return [string match *_p_odb__dbBTerm $object]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return "NULL"
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# The clock port that a clock pin's net comes from, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    if {[is_bterm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 531 "scan stitch: net $name exists already" }
  return $net
}

proc new_inst {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { utl::error FLW 532 "scan stitch: instance $name exists already" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The net on a flop's Q, made if Q drives nothing yet.
proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [new_net "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# A location inside the core next to a port, for its buffer.
proc near_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Takes out the tie cell, and any buffers after it, that hold a net at a constant.
proc remove_constant_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  if {[is_bterm $driver]} {
    utl::error FLW 537 "scan stitch: [$net getName] is driven by a port"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_buf_* $master_name]} {
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && ![llength [sinks_of $upstream]] && ![llength [$upstream getBTerms]]} {
      remove_constant_driver $upstream
      odb::dbNet_destroy $upstream
    }
  } else {
    utl::error FLW 538 "scan stitch: [$net getName] is driven by $master_name, not a constant"
  }
}

# scan flops and their trees
set flops {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![$inst isPlaced]} {
    utl::error FLW 533 "scan stitch: [$inst getName] is not placed"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk cfg_clk}} {
    utl::error FLW 534 "scan stitch: [$inst getName] is clocked from '$root', not from a clock port"
  }
  set tree($inst) $root
  lappend flops $inst
}

# strings
# A flop whose only load is the D pin of another flop on the same tree (a synchronizer's first stage,
# a delay line) is stitched straight into that flop. Its Q then feeds the next stage and nothing else,
# and no chain can end on it.
foreach inst $flops {
  set q [$inst findITerm Q]
  set qn [$inst findITerm Q_N]
  if {[$q getNet] eq "NULL"} continue
  if {$qn ne "NULL" && [$qn getNet] ne "NULL" && [llength [sinks_of [$qn getNet]]]} continue
  set sinks [sinks_of [$q getNet]]
  if {[llength [[$q getNet] getBTerms]] > 0 || [llength $sinks] != 1} continue
  set sink [lindex $sinks 0]
  set next_inst [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![info exists tree($next_inst)]} continue
  if {$tree($next_inst) ne $tree($inst) || $next_inst eq $inst} continue
  set successor($inst) $next_inst
  set predecessor($next_inst) $inst
}

# A closed ring of such flops is opened at its first member by name.
set units {}
foreach pass {heads rings} {
  foreach inst $flops {
    if {[info exists seen($inst)]} continue
    if {$pass eq "heads" && [info exists predecessor($inst)]} continue
    if {[info exists predecessor($inst)]} {
      unset successor($predecessor($inst))
      unset predecessor($inst)
    }
    set members {}
    for {set member $inst} {1} {set member $successor($member)} {
      lappend members $member
      set seen($member) 1
      if {![info exists successor($member)]} break
    }
    lappend units $members
  }
}

# strips
set clk_units {}
set cfg_units {}
set cfg_count 0
foreach members $units {
  if {$tree([lindex $members 0]) eq "cfg_clk"} {
    lappend cfg_units $members
    incr cfg_count [llength $members]
  } else {
    lappend clk_units [list [lindex [center [lindex $members 0]] 0] $members]
  }
}
set clk_units [lsort -integer -index 0 $clk_units]
set total [llength $flops]

# The cfg_clk flops come first in the chain whose strip holds their centre.
set cfg_chain 0
if {$cfg_count} {
  set sum 0
  foreach members $cfg_units {
    foreach inst $members { incr sum [lindex [center $inst] 0] }
  }
  set cfg_x [expr {$sum / $cfg_count}]
  set before 0
  foreach entry $clk_units {
    if {[lindex $entry 0] >= $cfg_x} break
    incr before [llength [lindex $entry 1]]
  }
  set cfg_chain [expr {min($chain_count - 1, ($before + $cfg_count / 2) * $chain_count / $total)}]
}

set chain_units {}
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == $cfg_chain} { incr quota -$cfg_count }
  set taken {}
  set count 0
  while {$index < [llength $clk_units] && ($count < $quota || $chain == $chain_count - 1)} {
    set members [lindex $clk_units $index 1]
    lappend taken $members
    incr count [llength $members]
    incr index
  }
  lappend chain_units $taken
}

# order inside a strip
proc serpentine {units direction} {
  global row_band
  set keyed {}
  foreach members $units {
    lassign [center [lindex $members 0]] x y
    set band [expr {$y / $row_band}]
    if {$direction eq "down"} { set band [expr {-$band}] }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $members]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# scan pins, west to east
proc port_by_x {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend ports [list [$box xMin] [$bterm getName]]
  }
  return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}
set input_ports [port_by_x {scan_in\[*\]}]
if {[llength $input_ports] != $chain_count} {
  utl::error FLW 536 "scan stitch: [llength $input_ports] scan_in ports for $chain_count chains"
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $input_ports $chain]
  regexp {\[([0-9]+)\]} $port -> bit
  set units [lindex $chain_units $chain]

  set xs [lsort -integer [lmap members $units { lindex [center [lindex $members 0]] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach members $units {
    if {[lindex [center [lindex $members 0]] 0] < $middle} {
      lappend west $members
    } else {
      lappend east $members
    }
  }
  set order [concat [serpentine $west up] [serpentine $east down]]
  set leading {}
  if {$chain == $cfg_chain} { set leading [serpentine $cfg_units up] }

  # scan in
  set in_bterm [$block findBTerm "scan_in\[$bit\]"]
  set in_buffer [new_inst sg13g2_buf_2 "scan_in_buffer_$bit" [near_port $in_bterm]]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set previous [new_net "scan_in_buffered_$bit"]
  [$in_buffer findITerm X] connect $previous
  set previous_inst ""
  set length 0

  foreach group [list $leading $order] {
    foreach members $group {
      foreach inst $members {
        if {$previous_inst ne "" && $tree($previous_inst) eq "cfg_clk" && $tree($inst) eq "clk"} {
          # lockup latch, open while the cfg_clk flop that launches into it has its clock low
          set location [center $previous_inst]
          set latch [new_inst sg13g2_dllrq_1 "scan_lockup_$bit" $location]
          set tie [new_inst sg13g2_tiehi "scan_lockup_tie_$bit" $location]
          set tie_net [new_net "scan_lockup_high_$bit"]
          [$tie findITerm L_HI] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
          [$latch findITerm D] connect $previous
          set previous [new_net "scan_lockup_out_$bit"]
          [$latch findITerm Q] connect $previous
          incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set previous_inst $inst
        incr length
      }
    }
  }

  # scan out: the port's constant driver gives way to a buffer from the last flop
  if {[info exists successor($previous_inst)]} {
    utl::error FLW 539 "scan stitch: chain $bit would end on [$previous_inst getName], which feeds another stage"
  }
  set out_bterm [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$out_bterm getNet]
  remove_constant_driver $out_net
  set out_buffer [new_inst sg13g2_buf_2 "scan_out_buffer_$bit" [near_port $out_bterm]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  utl::info FLW 541 "scan stitch: chain $bit, $length flops from $port"
}

utl::info FLW 540 "scan stitch: $total flops on $chain_count chains, $lockups lockup latches"
