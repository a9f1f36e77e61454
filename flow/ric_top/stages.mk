# Top stage settings

# Floorplan
#
# The die is 1.4 times as tall as wide. Its area is the lanes' footprints plus
# the top's own cells and SRAMs at the utilization target; the own cell area
# is counted with its scan twins and a share for tree and repair.
export TOP_UTILIZATION = 0.52
export TOP_GROWTH = 0.12
export TOP_ASPECT = 1.4
# The least gap between lanes; the floorplan rounds the lane pitch up to its
# macro grid.
export LANE_GAP = 1.08
export WEST_COLUMN = 10.8
export MACRO_HALO = 4.32
export EAST_LOGIC_WIDTH = 15
export CORRELATOR_BAND = 20
export CORRELATOR_CHANNEL = 10.8
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 4.32
export CLOCK_ENTRY_CHANNEL = 10.8
export CLOCK_ENTRY_MUX = u_clk_core_mux/u_mux
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
#
# A full setup repair after placement did not finish its first pass in 25
# minutes at 120,000 cells and 1,118 failing endpoints. Repairing only the
# worst endpoint in each pass (-repair_tns 0) took 34 s and mostly swaps
# threshold voltages, which also lifts the paths around it.
export PLACE_DENSITY = 0.60
export DETAIL_PLACE_DISPLACEMENT = 1000 200
export PLACE_REPAIR_TIMING = 1
export PLACE_REPAIR_ARGS = -repair_tns 0 -max_passes 20

# Scan chains, clock:index, three on clk_core and one on hclk. Each runs down
# and back up an upright strip, and its ports move to the north edge above its
# ends.
export SCAN_CHAINS = clk_core:32 clk_core:33 clk_core:34 hclk:35
export SCAN_ORDER = strips

# test_mode is constant in both modes, so the flow buffers it with its case
# analysis lifted
export HELD_PORTS = test_mode

# Flip-flops that stay out of the chains: the synchronizers, and the sequencer's
# clk_rif0 toggle and its running flag, the top's only registers on a rif
# clock, for which the top has no chain
export SCAN_EXCLUDE = *_sync/* u_sequencer/rif_toggle*
