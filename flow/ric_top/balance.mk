# Top mode balance settings, for the stage after the shift clock ECO
# (eco_balance.tcl)
#
# Read by the project's Makefile and passed to the stage, so that these
# settings rerun that stage alone.

# Functional setup endpoints at SS with less slack than this (ps) are
# weighed
ECO_BALANCE_SETUP_MARGIN = 10
# Hold slack (ps) that every path through a buffer taken out keeps, in both
# modes at both corners, in the stage's own sessions. Sign-off reads its own
# extraction of the final database, after fill; the stage's sessions read the
# stage's extraction.
ECO_BALANCE_HOLD_FLOOR = 10

# Setup margin (ps) of the route session's repair in this stage, the last
# route before the final stage. The repaired nets are routed again after the
# repair, and that route lost 29.1 ps on the worst path in the ECO stage of
# run 46 (+19.7 ps estimated after the repair, -9.4 ps routed, on the state
# controller's path from write_empty to its SRAM address registers), so the
# margin is the ECO stage's 15 ps with 25 ps more.
ECO_BALANCE_ROUTE_SETUP_MARGIN = 40

# The route session's repair (eco_route_repair) takes the ECO stage's other
# settings (eco.mk)
TOP_BALANCE_ARGS = ECO_BALANCE_SETUP_MARGIN=$(ECO_BALANCE_SETUP_MARGIN) ECO_BALANCE_HOLD_FLOOR=$(ECO_BALANCE_HOLD_FLOOR) \
	ECO_ROUTE_SETUP_REPAIR=$(ECO_ROUTE_SETUP_REPAIR) ECO_ROUTE_SETUP_MARGIN=$(ECO_BALANCE_ROUTE_SETUP_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	SHIFT_SDC_FILE=$(CURDIR)/constraints/ric_top.shift.sdc
