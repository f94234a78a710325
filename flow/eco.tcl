# ECO on the routed database: slew, capacitance, setup and hold against the routed wires

# Detailed routing takes some nets round the macro lines on longer paths than global routing gave
# them, so their slew and delay are repaired again here, against parasitics extracted from the routed
# wires. Cells that the repair leaves alone keep their places, and only the nets that it changed are
# routed again, with the global router's settings of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TMU_FLOW_SDC)

# Parasitics come from a session of their own, because extracting them here would drop the router's
# patches from the database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# the netlist and places before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock nets whose registers lie far apart
# Capture registers at an SRAM's pins line its whole edge, and a leaf of the tree that reaches such a
# row across 1 mm gives its clock pins more slew than sign-off allows (150 ps at the typical corner).
# Each such net gets one buffer for each compact group of its registers.
source $::env(TMU_FLOW)/clock_tree_tools.tcl
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set split_nets 0
set leaf_buffers 0
foreach driver [dict get [walk_tree [$block findNet clk] 0] drivers] {
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [pin_xy $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $leaf_span} {
    continue
  }
  incr split_nets
  set groups {}
  set group {}
  set start 0
  foreach load [lsort -integer -index 1 $loads] {
    if {[llength $group] && [lindex $load 1] - $start > $leaf_span / 2} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start [lindex $load 1]
    }
    lappend group $load
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set pins [lmap load $group {sta::find_pin "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
    # The buffer and its net are named here, because insert_buffer crashes while making up a name.
    incr leaf_buffers
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_leaf_buffer_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
  }
}
puts "ECO: $split_nets clock nets split with $leaf_buffers buffers"
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# New and resized cells are legalized, and every other cell stays where it is.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are taken out, so the router connects them anew.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets routed again"

global_route -end_incremental
global_connect

# routing
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
