# Top clock trees, lane clocks, skew schedule and timing repair

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
source $::env(PROJECT_SCRIPTS)/clock_balance.tcl
load_stage 3_2_place_dp.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAMs' and lanes' clock pins off the nets, so that the builder
# balances only the top's registers
set held [hold_macro_clock_pins $block]

# Build the register trees. The clock gates are plain sinks here and are
# moved up the tree below; the builder's own balancing of gated branches put
# about 170 ps of delay buffers ahead of every register.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(CTS_ARGS) \
  -repair_clock_nets

# Count port budgets from the built tree, with scan_en free
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move the clock gates up the clk_core tree, twice, since each move changes
# the loads above. Each moves only within GATE_REACH, since a longer wire
# would need buffers of its own.
set root [$block findNet $::env(CLOCK_ROOT_NET)]
foreach pass {1 2} {
  balance_clock_gates $block $root ICG* $::env(GATE_REACH)
  estimate_parasitics -placement
  report_clock_spread clk_core "Pass $pass"
}
set tree_nets [buffer_tree_nets $block $root]
set tree_inputs {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_inputs [iterm_name $iterm]
  }
}

# Drive the lanes' clk_core pins from a net of their own at the root, with
# its long wires buffered
lassign [[$root getFirstOutput] getAvgXY] found mux_x mux_y
set lane_root [odb::dbNet_create $block clk_core_lanes]
$lane_root setSigType CLOCK
set lane_pins {}
foreach pair $held {
  lassign $pair iterm net
  if {[string match $::env(LANE_CLOCK_PINS) [iterm_name $iterm]]} {
    $iterm connect $lane_root
    lappend lane_pins [iterm_name $iterm]
  }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] lane_clock_root]
$root_buffer setLocation [expr {int($mux_x - 3 * $micron)}] [expr {int($mux_y)}]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm Y] connect $lane_root
global_connect
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
estimate_parasitics -placement

# The latest lane sets the level: every lane's registers switch with the
# top's when its pin arrives the lane's own latency ahead of the top's mean
set latest 0.0
foreach name $lane_pins {
  set latest [expr {max($latest, [clock_arrival_ps $name slow])}]
}
set target [expr {$latest + $::env(LANE_CLOCK_LATENCY)}]
puts [format "Latest lane clock pin %.1f ps: top mean target %.1f ps" $latest $target]
delay_pins $block $tree_inputs clk_core $target [list [expr {$mux_x / $micron - 3.0}] [expr {$mux_y / $micron + 1.0}]] clk_core_top_delay
set mean [mean_clock_arrival clk_core slow]
foreach name $lane_pins {
  pad_pin_arrival $block $name [expr {$mean - $::env(LANE_CLOCK_LATENCY)}]
}

# Hang the SRAMs where the schedule puts them, and the lanes' clk_rif pins
# back on their own clocks
set tree_nets [buffer_tree_nets $block $root lane_clock*]
hang_scheduled_pins $block $held $::env(CLOCK_SCHEDULE) $tree_nets $mean
hang_behind_buffer $block $held $::env(LANE_RIF_PINS)
foreach pair $held {
  lassign $pair iterm net
  if {[$iterm getNet] eq "NULL"} {
    error "Clock pin [iterm_name $iterm] was left off its tree"
  }
}
global_connect
estimate_parasitics -placement

# Match each lane's clk_rif pin to its clk_core pin
foreach entry $::env(PIN_MATCH) {
  lassign [split $entry :] pattern reference
  match_pin_arrival $block $pattern $reference
}

# Buffer long clock wires
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
estimate_parasitics -placement

# Measure the scheduled pins on the finished tree and move the late ones up
correct_scheduled_pins $block $::env(CLOCK_SCHEDULE) $::env(SCHEDULE_TOLERANCE) \
  $::env(SCHEDULE_FAST_MARGIN) $::env(SCHEDULE_PASSES)
report_clock_schedule $::env(CLOCK_SCHEDULE) $::env(STAGE_DIR)/reports/clock_schedule_4_cts.tsv
report_clock_spread clk_core "Tree done"
foreach name $lane_pins {
  puts [format "Lane clock pin %s: %.1f ps at the slow corner, top mean %.1f" \
    $name [clock_arrival_ps $name slow] [mean_clock_arrival clk_core slow]]
}

# Align the trees in mode shift
align_scan_clock $block $::env(CLOCK_ENTRY_MUX) $::env(HCLK_MUX) $::env(RIF_MUX)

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
save_stage 4_cts.odb
