# ECO on the routed database: slew, capacitance, setup and hold against the routed wires

# Detailed routing can take nets on longer paths than global routing gave them, and coupling shows
# only in the routed wires, so slew and delay are repaired again here, against parasitics extracted from the routed
# wires. Cells that the repair leaves alone keep their places, and only the nets that it changed are
# routed again, with the global router's settings of the flow.
# Round 1 starts from the routed database, and each later round from the one before it.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "5_route" : "5_4_eco[expr {$round - 1}]"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TMU_FLOW_SDC)

# Parasitics come from a session of their own, because extracting them here would drop the router's
# patches from the database.
proc read_parasitics {round} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco${round}_$corner.spef
  }
}
read_parasitics $round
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
source $::env(TMU_FLOW)/layer_adjustments.tcl
global_route -start_incremental

# clock leaves still spread after routing
source $::env(TMU_FLOW)/clock_tree_tools.tcl
split_clock_leaves $::env(CLOCK_LEAF_SPAN) clock_leaf_eco$round

# Gated registers, against the routed wires
# Routing delays the registers below a gate more than the free ones: in a trial of release 1.2 the
# gates balanced on placement estimates came out 0.06 ns late on average, and the spread at slow
# 256 ps. With ECO_CLOCK_BALANCE set, the first round balances the gates again on the extracted
# parasitics.
if {$round == 1 && [info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne "" && $::env(ECO_CLOCK_BALANCE)} {
  foreach clock {clk cfg_clk} {
    balance_gated_registers $clock $::env(CLOCK_BALANCE_TOLERANCE) _eco$round \
      {estimate_parasitics -placement; read_parasitics $round}
  }
}

# Slow inputs make slow outputs: an sg13g2_inv_1 fed at 1.8 ns drove an SRAM write enable 60 um
# away at 0.68 ns against the macro's 0.595 ns, while every net on the way met the cells' own
# 2.51 ns. The repair here holds every net to 1 ns (0.8 ns with the margin).
set_max_transition 1.0 [current_design]

# Placement estimates first and the extracted parasitics over them, so that every net that the
# repair changes is estimated again. Without an estimate the resizer takes wire-load models
# (EST-0027), which give a new net no wire: a trial sized most of its wire buffers at
# sg13g2_buf_1, and the SRAM pins behind them read 1.4 to 1.55 ns.
estimate_parasitics -placement
read_parasitics $round
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose

# SRAM input pins
# The repair judges slew at the driver, and a long wire from an sg13g2_buf_2 to an SRAM pin ends
# slower than it starts: release 1.0 left such pins at 0.582 ns against the macro's 0.595 ns. With
# ECO_MACRO_PIN_SLEW set, every buffer or inverter that drives an SRAM input pin slower than that
# (ns, at the slow corner) is sized up one step at a time.
if {[info exists ::env(ECO_MACRO_PIN_SLEW)] && $::env(ECO_MACRO_PIN_SLEW) ne ""} {
  for {set step 0} {$step < 3} {incr step} {
    set resized 0
    set slow_pins 0
    set sized [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew <= $::env(ECO_MACRO_PIN_SLEW)} {
          continue
        }
        incr slow_pins
        foreach term [$net getITerms] {
          if {[$term getIoType] ne "OUTPUT"} {
            continue
          }
          set driver [$term getInst]
          if {[dict exists $sized [$driver getName]]} {
            continue
          }
          dict set sized [$driver getName] 1
          if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size] && $size < 16} {
            set master sg13g2_${kind}_[dict get {1 2 2 4 4 8 8 16} $size]
            if {[[$driver getMaster] getName] ne $master} {
              replace_cell [get_cells [$driver getName]] $master
              incr resized
            }
          }
        }
      }
    }
    puts "SRAM input pins over $::env(ECO_MACRO_PIN_SLEW) ns: $slow_pins, $resized drivers sized up"
    if {!$resized} {
      break
    }
  }
}

# SRAM output pins
# An SRAM output may drive at most 64 fF at slow, which is about 300 um of wire, and the repair does
# not buffer a net that a macro drives. With ECO_MACRO_OUTPUT_CAP set (pF), each SRAM output whose net
# carries more gets a buffer just outside the macro edge, and the legalizer puts it clear of the pin
# keep-out.
if {[info exists ::env(ECO_MACRO_OUTPUT_CAP)] && $::env(ECO_MACRO_OUTPUT_CAP) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set capacitance [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
      if {$capacitance <= $::env(ECO_MACRO_OUTPUT_CAP) * 1e-12} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 5 * $dbu : [$box yMax] + 5 * $dbu}]
      incr buffered
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco${round}_macro_output_$buffered -net_name eco${round}_macro_output_net_$buffered
    }
  }
  puts "SRAM output pins over $::env(ECO_MACRO_OUTPUT_CAP) pF: $buffered buffered"
}

# Clock leaves
# The tree is sized on estimates, and routing adds load. With ECO_CLOCK_PIN_SLEW set, every clock
# buffer that drives a register clock pin slower than that (ns, at the slow corner) is sized up one
# step, ahead of the timing repair that follows any shift of its arrival.
if {[info exists ::env(ECO_CLOCK_PIN_SLEW)] && $::env(ECO_CLOCK_PIN_SLEW) ne ""} {
  set slow_pins 0
  set drivers [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_PIN_SLEW)} {
      continue
    }
    incr slow_pins
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set resized 0
  dict for {name cell} $drivers {
    if {[regexp {^sg13g2_buf_(\d+)$} [get_property $cell ref_name] -> size] && $size < 16} {
      replace_cell $cell sg13g2_buf_[dict get {1 2 2 4 4 8 8 16} $size]
      incr resized
    }
  }
  puts "Register clock pins over $::env(ECO_CLOCK_PIN_SLEW) ns: $slow_pins, $resized clock buffers sized up"
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Input ports
# The port budgets count from a register clock pin near the mean clock arrival, which each session
# picks afresh from its own parasitics. In a trial of release 1.2 sign-off's pick arrived 60 ps before
# the ECO's at fast, and a scan input that the ECO held at +0.12 ns signed off at +0.062 ns. With
# ECO_INPUT_HOLD_MARGIN set, a hold path from an input port with less than the hold margin plus this
# gets sg13g2_dlygate4sd1_1 at its endpoint, unless the endpoint has under 1 ns of setup slack.
if {[info exists ::env(ECO_INPUT_HOLD_MARGIN)] && $::env(ECO_INPUT_HOLD_MARGIN) ne ""} {
  set limit [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_INPUT_HOLD_MARGIN)}]
  # Path ends are read before any other timing query, which would free them.
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= $limit} {
      break
    }
    lappend pins [get_property $path endpoint]
  }
  set endpoints {}
  foreach pin $pins {
    if {![get_property $pin is_port] && [get_property $pin slack_max] >= 1.0} {
      lappend endpoints [list [get_full_name $pin] [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
        [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  set delayed 0
  foreach endpoint $endpoints {
    lassign $endpoint pin instance net
    set box [$instance getBBox]
    incr delayed
    insert_buffer -net $net -load_pins [list [get_pins $pin]] -buffer_cell sg13g2_dlygate4sd1_1 \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco${round}_input_hold_$delayed -net_name eco${round}_input_hold_net_$delayed
  }
  puts [format "Input hold paths under %.3f ns: %d delay cells" $limit $delayed]
}

# Diodes where the repair put a buffer between an SRAM pin and its diode, or made a new gate on an
# SRAM output
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) eq "1"} {
  source $::env(TMU_FLOW)/macro_diodes.tcl
  insert_macro_diodes
}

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
# A round that changed nothing skips the router, which costs about 20 minutes however small the change.
set_thread_count $::env(NUM_CORES)
if {$rerouted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco${round}_drc.rpt -droute_end_iter 64 -verbose 1
}
# Rerouted nets can break the antenna rule again. Repair works to a margin, so that nets close to
# the limit in the router's reading do not pass it in the sign-off deck's.
# repair_antennas reports no count of its own, so the diodes are counted around it.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

for {set antenna_round 0} {$antenna_round < 3} {incr antenna_round} {
  set diodes [diode_count]
  repair_antennas -ratio_margin 20
  if {[diode_count] == $diodes} {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco${round}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco${round}_antennas.log

# fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco$round.odb
