# The ECO stage's detailed route, in a session of its own (eco.tcl)
#
# Routes the nets without wires of the globally routed ECO database, saves
# the stage's database, and times it on its extracted wires.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

load_stage $::env(ECO_ROUTE_IN) 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(STAGE_DIR)/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
save_stage 5_3_eco.odb

# Time the result on its extracted wires
eco_extract 5_3_eco.odb 5_3_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_eco.spef
}
report_worst "routed"
report_stage 5_3_eco
