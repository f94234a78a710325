# Macro placement: lines of SRAMs with their pins facing the logic

# ORFS sources hooks inside a procedure, so names shared with the procedures here are global.
global core row_height site_width macros macro_gap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach name {FLOORPLAN_MACRO_PLAN FLOORPLAN_MACRO_GAP FLOORPLAN_LANE_BAND FLOORPLAN_VARIANCE_CHANNEL FLOORPLAN_PIN_HALO FLOORPLAN_SIDE_HALO} {
  if {![info exists ::env($name)]} {
    utl::error FLW 511 "macro placement: $name is not set"
  }
}
set band [expr {round($::env(FLOORPLAN_LANE_BAND) * $dbu)}]
set channel [expr {round($::env(FLOORPLAN_VARIANCE_CHANNEL) * $dbu)}]
set pin_halo [expr {round($::env(FLOORPLAN_PIN_HALO) * $dbu)}]
set side_halo [expr {round($::env(FLOORPLAN_SIDE_HALO) * $dbu)}]

proc find_macro {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper/u_macro]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 512 "macro placement: no macro $wrapper/u_macro"
  }
  return $inst
}

# Every macro goes on the site and row grid, rounded towards the inside of the core.
proc put_macro {wrapper x y orient} {
  global core row_height site_width
  set inst [find_macro $wrapper]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc macro_width {wrapper} { return [[[find_macro $wrapper] getMaster] getWidth] }
proc macro_height {wrapper} { return [[[find_macro $wrapper] getMaster] getHeight] }

if {$::env(FLOORPLAN_MACRO_PLAN) ni {edges lines}} {
  utl::error FLW 514 "macro placement: FLOORPLAN_MACRO_PLAN is $::env(FLOORPLAN_MACRO_PLAN), not edges or lines"
}
set macro_gap [expr {round($::env(FLOORPLAN_MACRO_GAP) * $dbu)}]

if {$::env(FLOORPLAN_MACRO_PLAN) eq "edges"} {
  # The SRAMs' word lines (Metal3) and NWell reach their side edges, so two macros side by side
  # would short their word lines or break the NWell spacing. Neighbours keep FLOORPLAN_MACRO_GAP
  # apart, rounded up to the site grid.
  proc east_of {wrapper} {
    global site_width macro_gap
    set edge [expr {[[[find_macro $wrapper] getBBox] xMax] + $macro_gap}]
    return [expr {$edge + ($site_width - 1) - ($edge + $site_width - 1) % $site_width}]
  }

  # north edge, pins down: both mean banks, the integer macros in the middle
  set north_y [expr {[$core yMax] - [macro_height u_mean_even_int]}]
  put_macro u_mean_even_frac [$core xMin] $north_y R0
  put_macro u_mean_even_int [east_of u_mean_even_frac] $north_y R0
  put_macro u_mean_odd_frac [expr {[$core xMax] - [macro_width u_mean_odd_frac]}] $north_y R0
  put_macro u_mean_odd_int [expr {[[[find_macro u_mean_odd_frac] getBBox] xMin] - $macro_gap - [macro_width u_mean_odd_int]}] $north_y R0

  # south edge, pins up: the cell buffers in the west corner, the variance in the east corner
  put_macro u_cell_buffer_0 [$core xMin] [$core yMin] MX
  put_macro u_cell_buffer_1 [east_of u_cell_buffer_0] [$core yMin] MX
  put_macro u_cell_buffer_2 [east_of u_cell_buffer_1] [$core yMin] MX
  put_macro u_variance [expr {[$core xMax] - [macro_width u_variance]}] [$core yMin] MX
} else {
  # north line, pins down: cell buffer 2 in the west corner, the even mean bank in the east corner
  set even_y [expr {[$core yMax] - [macro_height u_mean_even_int]}]
  set frac_x [expr {[$core xMax] - [macro_width u_mean_even_frac]}]
  set int_x [expr {$frac_x - $channel - [macro_width u_mean_even_int]}]
  put_macro u_cell_buffer_2 [$core xMin] [expr {[$core yMax] - [macro_height u_cell_buffer_2]}] R0
  put_macro u_mean_even_int $int_x $even_y R0
  put_macro u_mean_even_frac $frac_x $even_y R0

  # middle line, pins up: the odd mean bank faces the even one across the lane band
  set even_face [[[find_macro u_mean_even_int] getBBox] yMin]
  set odd_y [expr {$even_face - $band - [macro_height u_mean_odd_int]}]
  put_macro u_mean_odd_int $int_x $odd_y MX
  put_macro u_mean_odd_frac $frac_x $odd_y MX

  # south line, pins up: cell buffers 0 and 1 in the west corner, the variance in the east corner
  put_macro u_cell_buffer_0 [$core xMin] [$core yMin] MX
  put_macro u_cell_buffer_1 [expr {[$core xMin] + [macro_width u_cell_buffer_0] + $macro_gap}] [$core yMin] MX
  put_macro u_variance [expr {[$core xMax] - [macro_width u_variance]}] [$core yMin] MX
}

# keep-outs
# Each macro keeps the pin halo in front of its pin edge and the side halo on every other edge that
# faces logic. Edges on the core boundary or against another macro get none.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc edge_is_covered {inst side} {
  global core macros row_height
  set box [$inst getBBox]
  switch $side {
    south { if {[$box yMin] - [$core yMin] < $row_height} { return 1 } }
    north { if {[$core yMax] - [$box yMax] < $row_height} { return 1 } }
    west { if {[$box xMin] - [$core xMin] < $row_height} { return 1 } }
    east { if {[$core xMax] - [$box xMax] < $row_height} { return 1 } }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      if {$side in {west east}} continue
    }
    if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} {
      if {$side in {south north}} continue
    }
    switch $side {
      west { if {[$near xMax] == [$box xMin]} { return 1 } }
      east { if {[$near xMin] == [$box xMax]} { return 1 } }
      south { if {[$near yMax] == [$box yMin]} { return 1 } }
      north { if {[$near yMin] == [$box yMax]} { return 1 } }
    }
  }
  return 0
}

proc add_blockage {x1 y1 x2 y2 soft} {
  global core
  set block [ord::get_db_block]
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} return
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} { $blockage setSoft }
}

foreach inst $macros {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  foreach side {south north west east} {
    if {[edge_is_covered $inst $side]} continue
    set depth [expr {$side eq $pin_side ? $pin_halo : $side_halo}]
    switch $side {
      south { add_blockage [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin] 0 }
      north { add_blockage [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}] 0 }
      west { add_blockage [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] 0 }
      east { add_blockage [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] 0 }
    }
  }
}

# The channel between the odd bank's macros carries the variance words up to the lane band. A soft
# blockage keeps global placement out of it, and the legalizer can still use it for buffers.
if {$::env(FLOORPLAN_MACRO_PLAN) ne "edges"} {
  set odd_int [[find_macro u_mean_odd_int] getBBox]
  set odd_frac [[find_macro u_mean_odd_frac] getBBox]
  add_blockage [$odd_int xMax] [$odd_int yMin] [$odd_frac xMin] [$odd_int yMax] 1
}

foreach inst $macros {
  set box [$inst getBBox]
  utl::info FLW 513 [format "macro %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
