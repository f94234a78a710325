# Pins by edge, each interface on the stretch of its edge that the macros leave open

# ORFS sources hooks inside a procedure, so names shared with the procedures here are global.
global dbu halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(FLOORPLAN_PIN_HALO)

# fixed pins of release 1.0
# With PIN_PLACEMENT=fixed every signal pin is placed as a fixed shape exactly where release 1.0 has
# it, and no pin constraint is set. The pin placer then has nothing left to place, so a change of the
# netlist or of the placement cannot move a pin.
if {$::env(PIN_PLACEMENT) eq "fixed"} {
  source $::env(TMU_FLOW)/release_pins.tcl

  set die [$block getDieArea]
  set outline {}
  foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend outline [expr {double($value) / $dbu}]
  }
  foreach value $outline released $release_die_area {
    if {abs($value - $released) > 0.5 / $dbu} {
      utl::error FLW 525 "pins: die area $outline differs from release 1.0's $release_die_area"
    }
  }

  # place_pin leaves a pin FIRM, which is OpenDB's name for DEF's FIXED and which place_pins skips.
  set fixed 0
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "FIRM"} {
      incr fixed
    } else {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    utl::error FLW 526 "pins: no fixed place in release 1.0 for [llength $unplaced] ports: $unplaced"
  }

  utl::info FLW 527 "pins: $fixed signal pins fixed as in release 1.0"
  return
} elseif {$::env(PIN_PLACEMENT) ne "placed"} {
  utl::error FLW 528 "pins: PIN_PLACEMENT must be placed or fixed, not $::env(PIN_PLACEMENT)"
}

proc macro_box {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper/u_macro]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    utl::error FLW 521 "pins: macro $wrapper/u_macro is not placed"
  }
  return [$inst getBBox]
}

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 522 "pins: no port matches $args"
  }
  return $names
}

proc span {edge low high} {
  global dbu halo
  set low [expr {double($low) / $dbu + $halo}]
  set high [expr {double($high) / $dbu - $halo}]
  if {$high <= $low} {
    utl::error FLW 523 "pins: no room on the $edge edge"
  }
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

if {$::env(FLOORPLAN_MACRO_PLAN) eq "edges"} {
  # west: pixels in, between cell buffer 0 and the even bank
  set west [span left [[macro_box u_cell_buffer_0] yMax] [[macro_box u_mean_even_frac] yMin]]
  set_io_pin_constraint -region $west -pin_names [port_names s_pix_*]

  # east: pixel results in the upper half, records in the lower half
  set east_low [[macro_box u_variance] yMax]
  set east_high [[macro_box u_mean_odd_frac] yMin]
  set east_middle [expr {($east_low + $east_high) / 2}]
  set band [span right $east_middle $east_high]
  set below [span right $east_low $east_middle]
  set_io_pin_constraint -region $band -pin_names [port_names m_pix_*]
  set_io_pin_constraint -region $below -pin_names [port_names m_rec_*]

  # south: configuration bus, clocks, resets and scan, between cell buffer 2 and the variance
  set south [span bottom [[macro_box u_cell_buffer_2] xMax] [[macro_box u_variance] xMin]]
} else {
  # west: pixels in, between cell buffers 0 and 2
  set west [span left [[macro_box u_cell_buffer_0] yMax] [[macro_box u_cell_buffer_2] yMin]]
  set_io_pin_constraint -region $west -pin_names [port_names s_pix_*]

  # east: pixel results beside the lane band, records below the odd bank
  set band [span right [[macro_box u_mean_odd_frac] yMax] [[macro_box u_mean_even_frac] yMin]]
  set below [span right [[macro_box u_variance] yMax] [[macro_box u_mean_odd_frac] yMin]]
  set_io_pin_constraint -region $band -pin_names [port_names m_pix_*]
  set_io_pin_constraint -region $below -pin_names [port_names m_rec_*]

  # south: configuration bus, clocks, resets and scan, between cell buffer 1 and the variance
  set south [span bottom [[macro_box u_cell_buffer_1] xMax] [[macro_box u_variance] xMin]]
}
set_io_pin_constraint -region $south \
  -pin_names [port_names s_cfg_* clk cfg_clk rst_n cfg_rst_n scan_* test_mode]

utl::info FLW 524 "pins: west $west, east $band and $below, south $south"
