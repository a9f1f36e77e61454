# Top clock tree and routing settings

# Clock tree
#
# The SRAMs and the lanes are held out of the tree while it is built. The
# builder treats the clock gates as plain sinks (-no_insertion_delay), since
# its own balancing of gated branches delayed every register by about 170 ps,
# and the gates are then moved up the tree. Buffers 100 um apart on the
# tree's trunks leave out a level that shorter spacing added.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-no_insertion_delay -distance_between_buffers 100
export CLOCK_ROOT_NET = clk_core_int
export GATE_REACH = 25
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Lane clocks
#
# Each lane's registers sit LANE_CLOCK_LATENCY behind its clk_core pin on
# average (the lane's mean register arrival at the slow corner, from its own
# routed run).
# The lanes' clk_core pins hang on a net of their own at the root, the top's
# tree is delayed until its mean lies that far behind the latest lane pin,
# and the other lane pins are padded to it. Each lane's clk_rif pin then gets
# buffers until it arrives with its clk_core pin.
export LANE_CLOCK_PINS = u_lane*/clk_core
export LANE_CLOCK_LATENCY = 317
export LANE_RIF_PINS = u_lane*/clk_rif
export PIN_MATCH = u_lane*/clk_rif:clk_core
export CLOCK_SCHEDULE = $(PROJECT_ROOT)/flow/ric_top/clock_schedule.tsv

# Clock multiplexers whose scan_clk inputs are delayed to align mode shift
export HCLK_MUX = u_hclk_mux/u_mux
export RIF_MUX = g_rif\[*\].u_clk_rif_mux/u_mux

# SRAM clock pins and the lanes' clk_rif pins each hang behind a buffer of
# their own. An SRAM's clock pin takes 25 fF, as much as fifty flip-flops.
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_DELAY = 30
# A scheduled pin later than its target by more than SCHEDULE_TOLERANCE ps
# at the slow corner, or less than SCHEDULE_FAST_MARGIN ps ahead of the
# registers' mean at the fast one, moves up the tree, one net a pass, for at
# most SCHEDULE_PASSES passes. The route moved the registers' mean 25 ps
# earlier against the pins from the tree stage to the final database (run 40's
# tree stage against run 39's final database), so each pin keeps that much
# room on its planned side of the mean at both corners.
export SCHEDULE_TOLERANCE = 20
export SCHEDULE_FAST_MARGIN = 25
export SCHEDULE_PASSES = 6
export CTS_REPAIR_ARGS = -repair_tns 0 -max_passes 20
export HOLD_MARGIN = 15
# Clock pins keep 65 ps of slew at SS, below sign-off's 60 ps at TT
export CLOCK_SLEW_LIMIT = 65
# Long clock wires get buffers past CLOCK_MAX_WIRE, beyond the tree's own
# 100 um buffer spacing, which a shorter limit would split into another level
export CLOCK_MAX_WIRE = 120

# Routing
#
# Clock nets route on M4 to M7. M2 carries most cell pins and keeps half its
# tracks free for detailed routing.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15
export GRT_REPAIR_ARGS = -repair_tns 20 -max_passes 20
# Setup repair on global routes keeps a margin for detailed routing, which
# took run 26's worst register path from +3.0 to -63.6 ps (a detoured wire
# behind a small gate). A fifth of the endpoints below it are repaired.
export GRT_SETUP_MARGIN = 40

# Hold repair on the routed wires
#
# The detailed route stage times the routed top on its extracted wires and,
# where hold at the fast corner misses this margin (ps), adds hold buffers and
# routes again in the same session. Routed wires need no margin for an
# estimate.
export ROUTE_HOLD_MARGIN = 5
