# Netlist, SDF and annotated cell list of one corner for the bus reset sweep

set corner $::env(VIEWS_CORNER)
set output_dir $::env(GATE_RESET_DIR)
source $::env(GATE_RESET_VIEWS_SCRIPTS)/corner.tcl

read_sdc $::env(GATE_RESET_SDC)
set_propagated_clock [all_clocks]

# instance names
# Icarus splits an SDF instance path at every dot, escaped or not, so the instances of generate
# blocks (u_framing/g_set[0].g_row[3]...) get an underscore there, in this session only.
set block [ord::get_db_block]
set renamed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string first . $name] < 0} {
    continue
  }
  set new_name [string map {. _} $name]
  if {[$block findInst $new_name] ne "NULL"} {
    error "cannot rename $name, $new_name exists"
  }
  $instance rename $new_name
  incr renamed
}
puts "renamed $renamed instances"

# annotated cells
# Icarus looks up every SDF instance by a linear search of the top scope, which takes tens of
# minutes for the whole block. We annotate the cells that time the bus handshake: the slave, the
# registers and both reset synchronizers, the cones that feed them and the bus outputs back to
# registers and ports, and the clock trees of every register on the way. The cones are traced on
# the database, since get_fanin stops short of some clock trees.
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate getIoType] eq "OUTPUT"} {
      return [$candidate getInst]
    }
  }
  return ""
}

set sequential {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
      dict set sequential [$master getName] 1
    }
  }
}

set queue {}
foreach instance [$block getInsts] {
  if {[regexp {^(u_axil_slave|u_regs|u_reset_sync_cfg|u_reset_sync_core)/} [$instance getName]]} {
    lappend queue [list $instance all]
  }
}
if {[llength $queue] < 100} {
  error "only [llength $queue] cells found in the slave, the registers and the reset synchronizers"
}
foreach port [$block getBTerms] {
  if {[string match s_cfg_* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend queue [list [$iterm getInst] all]
      }
    }
  }
}

# A cell reached on a data path is traced through every input, a register or a macro only through
# its clock.
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item instance mode
  set name [$instance getName]
  set master [$instance getMaster]
  if {([dict exists $sequential [$master getName]] || [$master isBlock])
      && ![regexp {^(u_axil_slave|u_regs|u_reset_sync_cfg|u_reset_sync_core)/} $name]} {
    set mode clock
  }
  if {[dict exists $visited $name] && ([dict get $visited $name] eq "all" || $mode eq "clock")} {
    continue
  }
  dict set visited $name $mode
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$mode eq "clock" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set source [driver $iterm]
    if {$source ne ""} {
      lappend queue [list $source all]
    }
  }
}

set names [lsort [dict keys $visited]]
set stream [open $output_dir/annotated_cells_$corner.txt w]
puts $stream [join $names "\n"]
close $stream
puts "annotated cells: [llength $names]"

# Filler, decap and antenna cells carry no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/trancoso_tmu_$corner.v

# The simulation takes the corner's nominal delays, without the derates that sign-off adds for
# on-chip variation.
unset_timing_derate
write_sdf -no_timestamp -include_typ -digits 4 $output_dir/trancoso_tmu_$corner.sdf
