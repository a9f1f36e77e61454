# Clock trees, skew schedule and timing repair

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
load_stage 3_2_place_dp.odb

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed. The platform's default
# of 51 ohm/um overstates insertion by half.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the nets, so that the builder balances only
# registers; they are hung back on the tree by the schedule
set held [hold_macro_clock_pins $block]

# Build the trees
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Count port budgets from the built tree, with scan_en free
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each clock whose tree is shorter than the one it is timed against
foreach pair $::env(CLOCK_MATCH) {
  lassign [split $pair :] clock reference
  match_clock_latency $block $clock $reference
}

# Delay a register tree behind its root by a fixed latency, ahead of the
# macros that will hang at the root
if {[info exists ::env(CLOCK_ROOT_DELAY)]} {
  foreach entry $::env(CLOCK_ROOT_DELAY) {
    lassign [split $entry :] clock net latency
    set root [clock_arrival_ps [iterm_name [[$block findNet $net] getFirstOutput]] slow]
    delay_clock_net $block $net $clock [expr {$root + 10.0 + $latency}]
  }
}

# Hang the macros' clock pins back, and apply the schedule's offsets
restore_macro_clock_pins $block $held
apply_clock_schedule $block $::env(CLOCK_SCHEDULE)
estimate_parasitics -placement

# Match clock pins to their instance's reference clock pin
if {[info exists ::env(PIN_MATCH)]} {
  foreach entry $::env(PIN_MATCH) {
    lassign [split $entry :] pattern reference
    match_pin_arrival $block $pattern $reference
  }
}
# Buffer long clock wires, such as clk_rif's between the lane's west and east
# edges, which broke the 60 ps clock slew at the typical corner
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
estimate_parasitics -placement
report_clock_schedule $::env(CLOCK_SCHEDULE) $::env(STAGE_DIR)/reports/clock_schedule_4_cts.tsv

# Legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$::env(CTS_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
global_connect
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_clock_skew -setup
report_clock_skew -hold
save_stage 4_cts.odb
