# Netlist of a database for the workload simulation, without its physical-only cells

read_db $::env(POWER_ODB)

# Fill, tap cells and antenna diodes carry no logic, and masters without a signal pin are left out
# with them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
        incr signals
      }
    }
    set type [$master getType]
    if {!$signals || [string match CORE_* $type] || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
