# The ECO stage's detailed route, in a session of its own (eco.tcl)
#
# Routes the globally routed ECO database from its guides, saves it
# (5_3_eco_drt.odb) and times it on its extracted wires. Where hold at FF
# misses ECO_HOLD_MARGIN (ps), or, with ECO_ROUTE_SETUP_REPAIR=1, setup at SS
# is negative, it repairs them, legalizes the new and resized cells with every
# other cell held in place, and routes again in this same session, which then
# routes only the changed nets, as the detailed route stage's hold repair
# does (route_repair.tcl). The stage's database is 5_3_eco.odb either way.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

load_stage $::env(ECO_ROUTE_IN) 1
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(STAGE_DIR)/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Time a saved database on its extracted wires at every corner
proc eco_route_timing {odb name label} {
  eco_extract $odb $name.spef
  eco_read_spef $::env(STAGE_DIR)/$name.spef
  report_worst $label
}

save_stage 5_3_eco_drt.odb
eco_route_timing 5_3_eco_drt.odb 5_3_eco_drt "routed"

# A route from guides draws every wire anew, so the slack of the paths that
# the ECO closed on run 28's wires moves: run 32's route left setup at
# -83.0 ps at SS (u_state_ctrl/ahb_read into read_slot, its long wires)
# against +4.0 ps before routing. Where the setup repair is on
# (ECO_ROUTE_SETUP_REPAIR=1), slew, setup and hold are repaired on the
# extracted wires in the router's own session, whose second route then takes
# only the changed nets. Run 33 did so, without the incremental global route
# that now frames the repair: the repair reached -28.2 ps before routing
# (8 cells added, 23 resized), and the second route reached 0 violations and
# then crashed in its connectivity check, on nets of cells that the
# legalization had moved, whose guides were the old ones. Run 36 framed it
# with the incremental global route: the second route finished with 0
# violations, but setup stayed at -41.0 ps, since the repair had seen the
# changed nets without wires (eco_read_spef) and reported +20.7 ps. The
# changed nets now take the placement estimate, and the repair keeps
# ECO_ROUTE_SETUP_MARGIN (ps) for the difference between that estimate and
# their routes. Otherwise only hold is repaired, as the detailed route stage
# does (run 32).
set setup_repair [expr {[info exists ::env(ECO_ROUTE_SETUP_REPAIR)] && $::env(ECO_ROUTE_SETUP_REPAIR)}]
set setup_margin $::env(ECO_ROUTE_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {(!$setup_repair || [worst slow max] >= 0) && [worst fast min] >= $hold_margin} {
  puts "ECO route repair: nothing to repair"
  save_stage 5_3_eco.odb
  file copy -force $::env(STAGE_DIR)/5_3_eco_drt.spef $::env(STAGE_DIR)/5_3_eco.spef
} else {
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }
  set count [llength [$block getInsts]]
  if {$setup_repair} {
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
    report_worst "route repair, after slew and capacitance repair"
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -repair_tns 100 -max_passes 20
    report_worst "route repair, after setup repair"
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffer_removal
  } else {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -match_cell_footprint
  }
  report_worst "route repair, after hold repair"
  # Only new and resized cells move in the legalization
  set held {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      incr resized
    }
  }
  puts "ECO route repair: [expr {[llength [$block getInsts]] - $count}] cells added, $resized resized"
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$setup_repair} {
    # New guides for the nets of new, resized and moved cells
    global_route -end_incremental -congestion_report_file \
      $::env(STAGE_DIR)/reports/5_3_eco_route_repair_congestion.rpt
  }
  global_connect
  detailed_route {*}$route_args
  save_stage 5_3_eco.odb
  eco_route_timing 5_3_eco.odb 5_3_eco "route repair"
}
report_stage 5_3_eco
