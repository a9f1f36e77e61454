# Setup ECO on the routed ECO database (stage 5_4_eco)
#
# The ECO stage (eco.tcl) routes the whole top from its guides, so its repairs
# on the old wires do not carry over exactly: run 35's route left setup at
# -40.7 ps at SS on six endpoints in u_state_ctrl, the worst behind
# place11756, a BUFx3 that drives 39.7 fF with 222.7 ps of slew. This stage
# repairs slew, setup and hold on the extracted wires of 5_3_eco.odb, with
# every cell that it does not change held in place, legalizes the new and
# resized cells, takes the wires off their nets, routes those nets globally
# (incremental) and in detail, and saves 5_4_eco.odb with its SPEF. The
# other nets keep their routed wires.
#
# The nets that the repair leaves alone keep their extracted wires in the
# timer, and the changed ones take the placement estimate (eco_read_spef),
# hence the setup margin (ECO_LATE_SETUP_MARGIN, ps). Before run 37 the
# changed nets had no wires in the repair: the +20.7 ps that it reported on
# run 35 was not real. Settings: ECO_SLEW_MARGIN
# (percent), ECO_LATE_SETUP_MARGIN and ECO_HOLD_MARGIN (ps).

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

load_stage 5_3_eco.odb 1 $::env(STAGE_DIR)/5_3_eco.spef
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_worst "late start"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end

# The state of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set count [llength [$block getInsts]]

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_worst "late, after slew and capacitance repair"
repair_timing -setup -setup_margin $::env(ECO_LATE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -repair_tns 100 -max_passes 20
report_worst "late, after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffer_removal
report_worst "late, after hold repair"

# Only new and resized cells move in the legalization
set held {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    incr resized
  }
}
puts "ECO late: [expr {[llength [$block getInsts]] - $count}] cells added, $resized resized"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets of new, resized and moved cells lose their wires and get new
# guides; the router then routes only them
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] 1
  }
}
set unwired 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO late: $changed cells new or changed, $unwired nets lose their wires, [dict size $changed_nets] nets to route"
if {!$changed} {
  error "ECO late: the repair changed no cell"
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_4_eco_congestion.rpt
global_connect
detailed_route -output_drc $::env(STAGE_DIR)/reports/5_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1

save_stage 5_4_eco.odb
eco_extract 5_4_eco.odb 5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/5_4_eco.spef
}
report_worst "late, routed"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_stage 5_4_eco
