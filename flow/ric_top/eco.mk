# Top ECO settings, for the ECO stage (eco.tcl)
#
# Read by the project's Makefile and passed to the stage, so that these
# settings rerun the ECO stage alone.

# The database that the ECO stage starts from, and the wires that it times
# its edits on: the global route stage's database on the placement estimate
# (estimate), so that the top is routed in detail once, in the ECO stage's
# route session, or the detailed route stage's on its extracted wires
# (ECO_INPUT_ODB = 5_2_route.odb, ECO_WIRES = extracted), as up to run 46,
# whose chain of three routed ECO stages took longer than a session
ECO_INPUT_ODB = 5_1_grt.odb
ECO_WIRES = estimate
# Hold margin (ps) of the repair after the edits on the estimate, as in the
# global route stage (HOLD_MARGIN of the tree's settings)
ECO_ESTIMATE_HOLD_MARGIN = 15

# Mode shift: hold repair margin (ps), at both corners
ECO_SHIFT_MARGIN = 10
# Clock pins (patterns) that get ECO_SHIFT_PIN_HOLD_UNCERTAINTY (ps) of hold
# uncertainty in the shift session, in place of the SDC's 8 ps. Run 32's
# route from guides took the AHB bridge's response paths into
# u_ahb_slave/hrdata from +10.1 to -15.0 ps at SS and from +10.0 to -4.9 ps
# at FF, so run 35 gave those 32 pins 28 ps. Run 35's sign-off still found
# hold in mode shift at -32.4 ps at FF (235 endpoints) and -28.0 ps at SS
# (37), all into the same two groups of pins: the lanes' clk_rif pins, from
# the antenna input ports, and every u_ahb_slave register, from the bridge
# and the AHB ports. The ports count from the register at the mean arrival,
# which the sign-off picks on the final wires, and the lanes take scan_clk
# through the clk_rif matching chains, so these paths move by up to 42 ps
# between the shift session and the sign-off. A 30 ps margin on every
# register instead found 6,708 endpoints to repair against 242 (run 34,
# stopped).
ECO_SHIFT_PINS = u_ahb_slave/*/CLK u_lane*/clk_rif
ECO_SHIFT_PIN_HOLD_UNCERTAINTY = 50

# Input ports (patterns) whose paths the mode shift hold repair leaves
# ECO_SHIFT_PORT_HOLD_MARGIN (ps) more slack than the others. Run 38b's
# flat timing missed hold by 2.1 ps at FF on scan_in[18], [21] and [8] into
# the lanes' first scan registers, which
# the top's sign-off passed: the port budget counts from the register at the
# mean arrival, about 5 ps earlier at FF among the top's and the lanes'
# registers than among the top's alone.
ECO_SHIFT_PORTS = scan_in*
ECO_SHIFT_PORT_HOLD_MARGIN = 15

# Scheduled skew: a register on a setup path with less slack than
# ECO_SKEW_SLACK (ps) moves to a tree net within this reach (um) whose
# arrival gives the path this margin (ps), or, capturing with no later net
# in reach, takes up to ECO_SKEW_PADS delay buffers on its clock pin. On
# the estimate the margins leave room for the detailed route, which took
# the state controller's write_empty paths 29.1 and 42.8 ps below their
# repair estimates in run 46's two ECO route sessions.
ECO_SKEW_SLACK = 20
ECO_SKEW_MARGIN = 30
ECO_SKEW_REACH = 40
ECO_SKEW_PADS = 4
# Hold that a skew move may cost, down to this slack (ps), since the hold
# repair follows
ECO_SKEW_HOLD_FLOOR = -40

# The registers on the port paths of ECO_PORT_CLOCK, which sign-off's port
# skew bar holds within 50.9 ps of the clock's mean register arrival at every
# corner, are moved or delayed where they are more than ECO_PORT_TOLERANCE
# (ps) from it at either corner; the half that is left is room for the later
# routes and the sign-off's own extraction
ECO_PORT_CLOCK = clk_core
ECO_PORT_TOLERANCE = 25

# Repair margins: slew in percent of the limit, setup and hold in ps. Run
# 32's route from guides left 3 pins up to 0.341 ns against 0.32 ns after
# the repair with a 10% margin, so slew keeps 20%.
ECO_SLEW_MARGIN = 20
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
# Setup margin (ps) of the late ECO on the routed ECO database
# (eco_setup.tcl), for the new buffers' nets, which have no wires until routed
ECO_LATE_SETUP_MARGIN = 10

# Setup repair in the route session after the route from guides
# (eco_route.tcl). Run 33's second route crashed; run 36's, framed by the
# incremental global route, finished clean, but its repair saw the changed
# nets without wires. From run 37 they take the placement estimate, and the
# repair keeps ECO_ROUTE_SETUP_MARGIN (ps) for the routes of those nets.
ECO_ROUTE_SETUP_REPAIR = 1
ECO_ROUTE_SETUP_MARGIN = 15

# Share of nets (percent), those with the least slack, that the ECO's full
# global route lays on the layers of least resistance; 0 keeps the
# incremental route's guides (run 32)
ECO_GRT_CRITICAL_NETS = 10

# The route session of the ECO stage: the scan_clk pads ahead of the lanes'
# clk_rif multiplexers are judged on its routed wires and come out there
# (eco_unpad_plan.tcl), as the shift clock ECO took them out on the ECO
# stage's wires up to run 46, and the repair and route of the changed nets
# run up to ECO_ROUTE_REPAIR_ROUNDS times
ECO_ROUTE_UNPAD = 1
ECO_ROUTE_REPAIR_ROUNDS = 2
# The route session brings the port registers to the mean arrival again on
# its routed wires (eco_port_skew), since the route moves the arrivals that
# the ECO's edits were judged on
ECO_ROUTE_PORT_SKEW = 1

TOP_ECO_ARGS = ECO_INPUT_ODB=$(ECO_INPUT_ODB) ECO_WIRES=$(ECO_WIRES) ECO_ESTIMATE_HOLD_MARGIN=$(ECO_ESTIMATE_HOLD_MARGIN) \
	ECO_SKEW_SLACK=$(ECO_SKEW_SLACK) ECO_SKEW_PADS=$(ECO_SKEW_PADS) \
	'ECO_SHIFT_PORTS=$(ECO_SHIFT_PORTS)' ECO_SHIFT_PORT_HOLD_MARGIN=$(ECO_SHIFT_PORT_HOLD_MARGIN) \
	ECO_SHIFT_MARGIN=$(ECO_SHIFT_MARGIN) 'ECO_SHIFT_PINS=$(ECO_SHIFT_PINS)' ECO_SHIFT_PIN_HOLD_UNCERTAINTY=$(ECO_SHIFT_PIN_HOLD_UNCERTAINTY) ECO_GRT_CRITICAL_NETS=$(ECO_GRT_CRITICAL_NETS) ECO_ROUTE_SETUP_REPAIR=$(ECO_ROUTE_SETUP_REPAIR) ECO_ROUTE_SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) \
	ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) ECO_SKEW_REACH=$(ECO_SKEW_REACH) ECO_SKEW_HOLD_FLOOR=$(ECO_SKEW_HOLD_FLOOR) \
	ECO_PORT_CLOCK=$(ECO_PORT_CLOCK) ECO_PORT_TOLERANCE=$(ECO_PORT_TOLERANCE) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	'ECO_BARE_END_PINS=$(ECO_BARE_END_PINS)' SHIFT_SDC_FILE=$(CURDIR)/constraints/ric_top.shift.sdc
# The ECO stage's route session
TOP_ECO_ROUTE_ARGS = ECO_ROUTE_UNPAD=$(ECO_ROUTE_UNPAD) ECO_ROUTE_REPAIR_ROUNDS=$(ECO_ROUTE_REPAIR_ROUNDS) \
	ECO_ROUTE_PORT_SKEW=$(ECO_ROUTE_PORT_SKEW)
# The shift clock ECO's settings (a stage outside the chain to the final
# stage since the ECO stage starts from the global route)
TOP_ECO_SHIFT_ARGS = $(TOP_ECO_ARGS)
# Master pins whose bare M2 end must hold no global-routing cell edge before
# the ECO's detailed route (eco_bare_ends in eco_common.tcl). Empty since the
# route session routes every net from its guides (run 32): the moves served
# routes over the old wires (run 31, SDFH*/SE: 580 registers moved).
ECO_BARE_END_PINS ?=
