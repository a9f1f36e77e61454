# Extract a saved database's wires into a SPEF, in a session of its own
#
# Extraction rewrites the wires of the database that it runs on and drops the
# router's patches: on the routed lane the DEF's RECT statements fell from
# 49,894 to 226. A stage that goes on to save its database therefore extracts
# a saved copy here.

source $::env(PROJECT_SCRIPTS)/via_resistance.tcl
read_db $::env(EXTRACT_ODB)
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
