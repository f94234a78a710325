# Netlist of a placed or routed database for the four-state simulation

read_db $::env(XSTATE_DB)

# physical-only cells have no function to simulate
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(XSTATE_OUTPUT)
