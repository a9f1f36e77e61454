# Fill, final database and extracted timing

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
# A level with an ECO stage names its database in FINAL_SOURCE
if {[info exists ::env(FINAL_SOURCE)]} {
  load_stage $::env(FINAL_SOURCE) 1
} else {
  load_stage 5_2_route.odb 1
}

# Fill the empty sites and connect the fillers' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, the DEF for the GDS merge and the netlist before
# extraction, which drops the router's patches
save_stage 6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_DIR)/6_final.v

# Time on extracted wires; the kit has one set of extraction rules
source $::env(PROJECT_SCRIPTS)/via_resistance.tcl
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
# Read the wires into each corner by name: a single read without a corner is
# known to leave the fast corner's hold a few ps off sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}
report_stage 6_final
