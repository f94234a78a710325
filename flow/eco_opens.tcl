# Split nets routed again

# A net whose extracted wires leave some of its pins apart is an open that the router did not
# report. Its wires are taken out and the router connects it anew, with every other wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OPENS_INPUT).odb 5_route.sdc
set block [ord::get_db_block]

set names {}
set list [open $::env(ECO_OPENS_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $list

if {[llength $names]} {
  source $::env(FASTROUTE_TCL)
  source $::env(TMU_FLOW)/layer_adjustments.tcl
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO opens: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_opens_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_opens_antennas.log
}
puts "ECO opens: [llength $names] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_opens.odb
