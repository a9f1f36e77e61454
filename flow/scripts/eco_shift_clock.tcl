# Shift clock ECO on the ECO's routed database (stage 5_4_eco_shift)
#
# In mode shift every lane takes scan_clk on both clock pins: on clk_core
# through the clk_core multiplexer and the lanes' clock net, on clk_rif
# through a chain of pads into the lane's clk_rif multiplexer that the tree
# stage sized on placement estimates (align_scan_clock). On top run 37's
# final wires the clk_rif pins arrived 167.6 to 235.4 ps after the clk_core
# pins at SS, and flat timing missed hold in mode shift by 216.2 ps inside the
# lanes. The ECO stage routes the whole top again from new guides, which took
# 18 to 65 ps off the clk_core side of that offset (run 37: lane 0 at 176.1 ps
# on the detailed route stage's wires, 235.4 ps on the ECO's), so the pads are
# judged here, on the extracted wires of the ECO's own route:
#  1. in a session with the shift SDC (eco_shift_ports.tcl with
#     ECO_SHIFT_UNPAD = 1), the pads nearest each multiplexer come out until
#     the lane's pins arrive closest together at the worse corner, and hold
#     in mode shift is repaired on the new arrivals, as in the ECO stage;
#  2. the new cells are legalized with every other cell held, the nets
#     without wires are routed globally (incremental), every signal net then
#     loses its wires and keeps its guides, and a session of its own routes
#     the whole top from the guides, then repairs slew, setup and hold on
#     its extracted wires and routes the changed nets again
#     (eco_shift_route.tcl). Should the router
#     stop with DRT-1231, the instance of the pin moves clear of the worker
#     edge and its nets lose their wires, as in the ECO stage, and a new
#     session routes again.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

set input_odb 5_3_eco.odb
set spef $::env(STAGE_DIR)/5_3_eco.spef

# 1. Mode shift, in its own session
exec env ECO_SHIFT_IN=$::env(STAGE_DIR)/$input_odb \
  ECO_SHIFT_SPEF=$spef \
  ECO_SHIFT_SDC=$::env(SHIFT_SDC_FILE) \
  ECO_SHIFT_OUT=$::env(STAGE_DIR)/5_4_eco_shift_in.odb \
  ECO_SHIFT_NEW=$::env(STAGE_DIR)/5_4_eco_shift.cells \
  ECO_SHIFT_MARGIN=$::env(ECO_SHIFT_MARGIN) \
  ECO_SHIFT_UNPAD=1 \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(PROJECT_SCRIPTS)/eco_shift_ports.tcl >@ stdout 2>@ stderr

# 2. The functional mode on the extracted wires; the changed nets take the
# placement estimate
load_stage 5_4_eco_shift_in.odb 1 $spef
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_worst "shift clock, start"

global_route -start_incremental

# Only the new cells move in the legalization
set new [dict create]
set file [open $::env(STAGE_DIR)/5_4_eco_shift.cells]
foreach name [split [string trim [read $file]] \n] {
  dict set new $name 1
}
close $file
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "ECO shift clock: [dict size $new] new cells, [llength $held] cells held"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The new cells' nets and the nets that the pads left have no wires; touching
# a pin of each marks it for the incremental router
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
  incr touched
}
puts "ECO shift clock: $touched nets without wires marked for routing"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_4_eco_shift_congestion.rpt
global_connect
# Run 38's incremental route gave no guides to four of the new nets, which
# then stayed open (signoff's routing, lvs and parasitics checks): those get
# guides of their own (eco_guide_bare_nets)
puts "ECO shift clock: [eco_guide_bare_nets $block] nets without guides given guides"

# Every signal net then loses its wires and keeps its guides, so that the
# route session routes the whole top from its guides, as the ECO stage's
# route session does. Run 38's first version routed only the changed nets
# over the old wires: both of its routes stopped with DRT-1231 in the second
# optimization pass, on pins of registers that the stage had not changed
# (the SI pin of u_correlator/g_lane[2].u_lane/sum[31], then the SE pin of
# u_correlator/g_lane[7].u_lane/larger[9]), as runs 29 to 31 and run 35's
# late ECO did; no route from guides alone has stopped so. The guides of the
# untouched nets are the ECO stage's, so the clock wires that the pads were
# judged on are drawn again from the same guides.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO shift clock: $rewired more nets lose their wires and keep their guides"

# 3. The detailed route, in a session of its own, again after a DRT-1231 stop
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  save_stage 5_4_eco_shift_grt.odb
  set route_log $::env(STAGE_DIR)/reports/5_4_eco_shift_route_$attempt.log
  set failed [catch {exec env ECO_ROUTE_IN=5_4_eco_shift_grt.odb \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_SCRIPTS)/eco_shift_route.tcl |& tee $route_log >@ stdout} message]
  if {!$failed} break
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || ![llength $pins]} {
    error "ECO shift clock: detailed route failed, see $route_log: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [eco_find_inst $block [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO shift clock: no instance for $pin"
    }
    set dx [eco_clear_worker_edge $block $inst]
    if {$dx eq ""} {
      error "ECO shift clock: no free place clear of the worker edges for [$inst getName]"
    }
    puts "ECO shift clock: $pin has no access point in its worker; [$inst getName] moves by\
      [format %.3f [expr {$dx / $micron}]] um and its nets lose their wires (attempt $attempt)"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file \
    $::env(STAGE_DIR)/reports/5_4_eco_shift_congestion_$attempt.rpt
  global_connect
}
