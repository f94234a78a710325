# After the tree: macro clocks moved early, cfg_clk matched to clk, then timing repair

source $::env(TMU_FLOW)/clock_tree_tools.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(TMU_FLOW_SDC)
estimate_parasitics -placement

# tree as built
set core_tree [walk_tree [$block findNet clk]]
set bus_tree [walk_tree [$block findNet cfg_clk]]
set core_mean [mean_arrival [dict get $core_tree registers]]
puts [format "clk tree: %d buffers and gates, %d register clock pins, mean arrival %.3f ns" \
  [llength [dict get $core_tree drivers]] [llength [dict get $core_tree registers]] $core_mean]
puts [format "cfg_clk tree: %d buffers and gates, %d register clock pins, mean arrival %.3f ns" \
  [llength [dict get $bus_tree drivers]] [llength [dict get $bus_tree registers]] \
  [mean_arrival [dict get $bus_tree registers]]]

# Gated registers
# The tree builder balances a gate's clock pin with the free registers, but the registers below the
# gate come a gate and a leaf buffer later, by 0.2 to 0.7 ns with the gate's load. With CLOCK_BALANCE
# set, each gate whose registers miss the free registers' mean arrival by more than the tolerance is
# moved: a late one to the tree net that brings its registers closest, an early one behind a buffer.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne "" && $::env(CLOCK_BALANCE)} {
  split_clock_leaves $::env(CLOCK_LEAF_SPAN) clock_leaf_cts
  estimate_parasitics -placement
  foreach clock {clk cfg_clk} {
    balance_gated_registers $clock $::env(CLOCK_BALANCE_TOLERANCE)
  }
}

# Macro clocks
# Each SRAM's clock pins are joined, through one buffer at the macro, to the branch of the clk tree
# that brings them closest to their lead ahead of the registers that capture the macro's outputs.
# MACRO_CLOCK_LEADS gives the lead by macro instance, and MACRO_CLOCK_LEAD for the rest. The early clock lengthens the read path and shortens the input hold that the SRAMs need.
set macro_lead $::env(MACRO_CLOCK_LEAD)
set macro_leads [expr {[info exists ::env(MACRO_CLOCK_LEADS)] ? $::env(MACRO_CLOCK_LEADS) : {}}]
set branches {}
# the delay buffers in front of gates serve one gate each
foreach driver [dict get [walk_tree [$block findNet clk] 0] drivers] {
  if {[[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1" && ![string match *_clock_delay* [[$driver getInst] getName]]} {
    lappend branches $driver
  }
}

# registers that take the macro's outputs, through any buffers that repair put in between
proc capture_clock_pins {macro} {
  set pins {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend pins [$inst findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return [lsort -unique $pins]
}

proc branch_load {driver} {
  return [expr {[llength [[$driver getNet] getITerms]] - 1}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins]} {
    lappend macros [list $inst $clock_pins]
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.25
foreach entry $macros {
  lassign $entry macro clock_pins
  set name [$macro getName]
  set capture [capture_clock_pins $macro]
  if {![llength $capture]} {
    error "Macro clock $name: no register captures the macro's outputs"
  }
  set lead [expr {[dict exists $macro_leads $name] ? [dict get $macro_leads $name] : $macro_lead}]
  set target [expr {[mean_arrival $capture] - $lead}]

  # buffer just outside the macro edge that holds the clock pins
  lassign [pin_xy [lindex $clock_pins 0]] pin_x pin_y
  set box [$macro getBBox]
  set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  set y [expr {$below ? [$box yMin] - 4 * $dbu - [$buffer_master getHeight] : [$box yMax] + 4 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_lead"]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }

  # pick a branch, measure, and correct the estimate of the buffer and wire delay
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_cost 1e9
    foreach driver $branches {
      if {[branch_load $driver] >= 8 && [[$buffer findITerm A] getNet] ne [$driver getNet]} {
        continue
      }
      lassign [pin_xy $driver] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs([late_arrival $driver] + $buffer_delay - $target) + 0.0002 * $distance}]
      if {$cost < $best_cost} {
        set best $driver
        set best_cost $cost
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$best getNet]
    estimate_parasitics -placement
    set reached [late_arrival [lindex $clock_pins 0]]
    set error [expr {$reached - $target}]
    if {abs($error) < 0.08} {
      break
    }
    set buffer_delay [expr {$buffer_delay + $error}]
  }
  puts [format "Macro clock %s: capture registers %.3f ns, clock pins %.3f ns, lead %.3f ns, from %s" \
    $name [expr {$target + $lead}] $reached [expr {$target + $lead - $reached}] \
    [[$best getInst] getName]]
}

# cfg_clk insertion
# The two clocks share rising edges, so a chain of buffers at the cfg_clk port brings its tree's mean
# arrival up to clk's. Paths between the two then see the same latency on both sides.
set bus_port [$block findBTerm cfg_clk]
set port_box [$bus_port getBBox]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_y [expr {[$port_box yMax] + 20 * $dbu}]
set chain 0
set step 0.0
while {$chain < 40} {
  set bus_mean [mean_arrival [dict get [walk_tree [$block findNet cfg_clk]] registers]]
  set gap [expr {$core_mean - $bus_mean}]
  if {$gap < 0.5 * $step || ($chain > 0 && $step <= 0)} {
    break
  }
  incr chain
  insert_buffer -net [[$bus_port getNet] getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name cfg_clk_delay$chain \
    -location [list [ord::dbu_to_microns $chain_x] [ord::dbu_to_microns [expr {$chain_y + $chain * 4 * $dbu}]]]
  estimate_parasitics -placement
  set step [expr {$gap - ($core_mean - [mean_arrival [dict get [walk_tree [$block findNet cfg_clk]] registers]])}]
}
set bus_mean [mean_arrival [dict get [walk_tree [$block findNet cfg_clk]] registers]]
puts [format "cfg_clk: %d buffers at the port, mean arrival %.3f ns against clk %.3f ns" $chain $bus_mean $core_mean]

# SRAM capture rows along a macro edge get leaves of their own
split_clock_leaves $::env(CLOCK_LEAF_SPAN) clock_leaf_cts
estimate_parasitics -placement

# Port budgets follow the mean arrival, which the steps above have moved
source $::env(TMU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect
