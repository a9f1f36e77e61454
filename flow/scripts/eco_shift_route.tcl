# The shift clock ECO's detailed route, in a session of its own
# (eco_shift_clock.tcl)
#
# Routes the globally routed database ECO_ROUTE_IN from its guides, saves
# 5_4_eco_shift_drt.odb and times it on its extracted wires at every corner; then
# slew, setup and hold are repaired on those wires and only the changed nets
# are routed again in this session (eco_route_repair in eco_common.tcl, as
# the ECO stage's route session does), since this route draws every wire
# anew and moves the slack that the stages before it left. The stage's
# database is 5_4_eco_shift.odb, with its extracted wires in 5_4_eco_shift.spef.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

load_stage $::env(ECO_ROUTE_IN) 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(STAGE_DIR)/reports/5_4_eco_shift_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
save_stage 5_4_eco_shift_drt.odb
eco_route_timing 5_4_eco_shift_drt.odb 5_4_eco_shift_drt "shift clock, routed"
eco_route_repair 5_4_eco_shift {*}$route_args
report_stage 5_4_eco_shift
