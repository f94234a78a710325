# Parasitics of the routed wires for the ECO, one SPEF for each corner

# The kit's extraction rules are nominal. Sign-off takes 1.12 times their capacitance at the slow
# corner and 0.88 times at the fast one, and the ECO repairs against the same.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "5_route" : "5_4_eco[expr {$round - 1}]"}]
set output 5_4_eco${round}
# the reroute of split nets reads its own database and names its own output
if {[info exists ::env(ECO_PARASITICS_INPUT)]} {
  set input $::env(ECO_PARASITICS_INPUT)
  set output $::env(ECO_PARASITICS_OUTPUT)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/${output}_$corner.spef

  # adjust_rc scales by the ratio to the factor that it was last given, and a new extraction keeps
  # that factor, so it goes back to 1 before the next corner.
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}
