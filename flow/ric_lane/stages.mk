# Lane stage settings

# Floorplan
#
# The outline is frozen at 234.14 x 35.64 um, a core of 124 rows of the lane
# width, which the cell area after scan, tree and repair over the utilization
# gave at the RTL freeze. Scan is counted exactly from the flip-flop swap, and
# tree and repair as a share of the synthesized area; the floorplan reports
# the utilization that this area gives in the frozen core. The width comes from
# the top's plan: the die
# is 1.4 times as tall as wide, its width is the west column (10.8 um), a lane
# and the east region (about 56 um), and its height is the north region (at
# least 93 um) and the eight lanes. With a lane core of 8,100 um2 and the top's
# own 58,900 um2 at 52%, a die of about 300 x 420 um gives lanes of 232 um.
export LANE_UTILIZATION = 0.58
export LANE_GROWTH = 0.12
export LANE_WIDTH = 232
export LANE_CORE_ROWS = 124
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export DETAIL_PLACE_DISPLACEMENT = 500 100
export PLACE_REPAIR_TIMING = 1
export PLACE_REPAIR_ARGS =

# Scan chains, clock:index, three on clk_core and one on clk_rif
export SCAN_CHAINS = clk_core:0 clk_core:1 clk_core:2 clk_rif:3

# Flip-flops that stay out of the chains: the synchronizers
export SCAN_EXCLUDE = *_sync/*
