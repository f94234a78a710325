# Netlist of a database for simulation, without the cells that have no signal pin (fill, decap)

read_db $::env(NETSIM_ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETSIM_VERILOG)
