# Global routing and repair on routed parasitics

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
load_stage 4_cts.odb 1

# Set the routing layers and the share of each layer kept free for detailed
# routing. M2 is crowded by cell pins, so it keeps more.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Upsize the drivers of clock nets over the slew limit on estimated wires
source $::env(PROJECT_SCRIPTS)/clock_balance.tcl
repair_clock_slew $::env(CLOCK_SLEW_LIMIT)

# Route
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(STAGE_DIR)/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# Repair slew and capacitance, then setup and hold, on the routed wires. The
# extracted wires of lane run 30 gave 6% more slew than this estimate on the
# feed's sum gate enable (0.339 ns against the 0.32 ns limit), and with the via
# resistance counted lane run 37 read 0.3201 ns on a placement buffer repaired
# to 10% inside it, so slew is repaired to 15% inside the limit.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$::env(GRT_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# Legalize the repaired cells and route their nets again
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

report_stage 5_1_grt
save_stage 5_1_grt.odb
