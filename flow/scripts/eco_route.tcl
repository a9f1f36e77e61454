# The ECO stage's detailed route, in a session of its own (eco.tcl)
#
# Routes the globally routed ECO database from its guides, saves it
# (5_3_eco_drt.odb) and times it on its extracted wires. Where hold at FF
# misses ECO_HOLD_MARGIN (ps), or, with ECO_ROUTE_SETUP_REPAIR=1, setup at SS
# is negative, it repairs them, legalizes the new and resized cells with every
# other cell held in place, and routes again in this same session, which then
# routes only the changed nets, as the detailed route stage's hold repair
# does (route_repair.tcl; eco_route_repair in eco_common.tcl). With
# ECO_ROUTE_UNPAD = 1 the repair first takes out the scan_clk pads ahead of
# the lanes' clk_rif multiplexers that the route's wires judge too many, in
# mode shift (eco_unpad_plan.tcl), with ECO_ROUTE_PORT_SKEW = 1 it brings
# the port registers to the mean register arrival (eco_port_skew), and with
# ECO_ROUTE_REPAIR_ROUNDS above 1
# it repairs and routes again while the route misses. The stage's database
# is 5_3_eco.odb either way.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl
source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
source $::env(PROJECT_SCRIPTS)/clock_balance.tcl

load_stage $::env(ECO_ROUTE_IN) 1
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(STAGE_DIR)/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

save_stage 5_3_eco_drt.odb
eco_route_timing 5_3_eco_drt.odb 5_3_eco_drt "routed"
eco_route_repair 5_3_eco {*}$route_args
report_stage 5_3_eco
