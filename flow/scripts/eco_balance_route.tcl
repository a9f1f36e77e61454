# The mode balance stage's detailed route, in a session of its own
# (eco_balance.tcl)
#
# Routes the globally routed database ECO_ROUTE_IN from its guides, saves
# 5_5_balance.odb and times it on its extracted wires at every corner.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

load_stage $::env(ECO_ROUTE_IN) 1
detailed_route -output_drc $::env(STAGE_DIR)/reports/5_5_balance_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
save_stage 5_5_balance.odb
eco_extract 5_5_balance.odb 5_5_balance.spef
eco_read_spef $::env(STAGE_DIR)/5_5_balance.spef
report_worst "mode balance, routed"
report_stage 5_5_balance
