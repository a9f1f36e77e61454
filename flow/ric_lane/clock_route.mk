# Lane clock tree and routing settings

# Clock tree
#
# Buffers are LVT, the first threshold voltage of synthesis. clk_rif's tree has
# about a hundred sinks against three thousand on clk_core, so its root gets
# buffers until its mean arrival matches clk_core's, and the crossing between
# them starts balanced. The lane has no macro. Its schedule moves the feed's
# output gate up the tree, so that its port registers arrive near the mean.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_MATCH = clk_rif:clk_core
export CLOCK_SCHEDULE = $(PROJECT_ROOT)/flow/ric_lane/clock_schedule.tsv
export CTS_REPAIR_ARGS =
# Lane run 34 missed sign-off's hold by 1.0 ps at FF on one crossing from the
# residual into the output register, with 15 ps kept in the flow
export HOLD_MARGIN = 20
# Lane run 35 then missed it by 0.7 ps on a scan input port path, so the
# detailed route stage repairs hold again on its extracted wires, down to this
# margin (ps)
export ROUTE_HOLD_MARGIN = 5
export CLOCK_MAX_WIRE = 60

# Lane run 31 left a 19-sink clk_rif leaf 49 um long behind a BUFx12, whose far
# output registers saw 68.2 ps of clock slew at TT against sign-off's 60 ps. Its
# global route upsizes the driver of each clock net over 65 ps at SS, as the
# top's does. Buffering clock wires beyond 40 um instead (lane run 32) put 32
# port registers 80.7 ps behind the mean, over the port skew limit.
export CLOCK_SLEW_LIMIT = 65

# Routing
#
# Clock nets route on M4 to M6, where the tree's wire estimate lies. M2 carries
# most cell pins and keeps half its tracks free for detailed routing.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15
export GRT_REPAIR_ARGS =
