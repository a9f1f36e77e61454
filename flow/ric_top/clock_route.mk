# Top clock tree and routing settings

# Clock tree
#
# The SRAMs and the lanes are held out of the tree while it is built. Each
# lane's registers sit LANE_CLOCK_LATENCY behind its clk_core pin (the lane's
# mean register arrival at the slow corner, from its own tree), so the top's
# register tree is delayed until its mean lies that far behind the root, and
# the lanes' clock pins hang at the root: lane and top registers then switch
# together. The SRAMs hang where the schedule puts them, and each lane's
# clk_rif pin gets buffers until it arrives with its clk_core pin.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_MATCH =
export LANE_CLOCK_LATENCY = 345
export CLOCK_ROOT_DELAY = clk_core:clk_core_int:$(LANE_CLOCK_LATENCY)
export PIN_MATCH = u_lane*/clk_rif:clk_core
export CLOCK_SCHEDULE = $(PROJECT_ROOT)/flow/ric_top/clock_schedule.tsv
export CTS_REPAIR_ARGS = -repair_tns 0 -max_passes 20
export HOLD_MARGIN = 15
export CLOCK_MAX_WIRE = 60

# Routing
#
# Clock nets route on M4 to M7. M2 carries most cell pins and keeps half its
# tracks free for detailed routing.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15
export GRT_REPAIR_ARGS = -repair_tns 0 -max_passes 20
