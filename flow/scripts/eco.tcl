# ECO on the routed or the globally routed database
#
# The ECO stage works on the database ECO_INPUT_ODB. With ECO_WIRES =
# extracted (the detailed route stage's 5_2_route.odb), its steps time the
# routed top on its extracted wires; with ECO_WIRES = estimate (the global
# route stage's 5_1_grt.odb), on the placement estimate with clock wires on
# M5, as the tree and global route stages do, so that the top is routed in
# detail once, in this stage's route session. The steps:
#  1. mode shift: hold repair, in a session of its own with the shift SDC
#     (eco_shift_ports.tcl);
#  2. scheduled skew: a register that launches a setup path under
#     ECO_SKEW_SLACK moves to an earlier net of the same tree, and a capture
#     to a later one or behind delay buffers, where the paths on its other
#     side keep their margins (top run 28: u_state_ctrl/write_empty took its
#     clock 218 ps after read_part's, for -60.1 ps at SS);
#  3. registers whose clock pin sees more slew than the tree's limit, hung on
#     a trunk net (run 28: lane_rst_n[5], 138.9 ps at TT), move to the nearest
#     leaf net that arrives as early;
#  4. the registers on the port paths of ECO_PORT_CLOCK that arrive more
#     than ECO_PORT_TOLERANCE from its mean register arrival move to a leaf
#     net nearer it, or take delay buffers, for the port skew bar;
#  5. repair of slew and capacitance, setup and hold, with every placed cell
#     held in place;
#  6. the new and changed cells are legalized, scan registers with a cell
#     edge on a bare pin end move clear of it, the nets of every changed cell
#     lose their wires, and the global router routes only those nets; then
#     every signal net loses its wires, and, with ECO_GRT_CRITICAL_NETS
#     above 0, the whole top is routed globally again, its most critical
#     nets on the layers of least resistance;
#  7. the detailed router routes every net from its guides in a session of
#     its own (eco_route.tcl), which times the route on its extracted wires,
#     takes out the scan_clk pads that they judge too many, repairs, routes
#     the changed nets again, and saves the stage's database.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
source $::env(PROJECT_SCRIPTS)/clock_balance.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

set input_odb $::env(ECO_INPUT_ODB)
set estimate [expr {$::env(ECO_WIRES) eq "estimate"}]
if {!$estimate && $::env(ECO_WIRES) ne "extracted"} {
  error "ECO: ECO_WIRES is '$::env(ECO_WIRES)', not extracted or estimate"
}
if {$estimate && $::env(ECO_GRT_CRITICAL_NETS) <= 0} {
  error "ECO: ECO_WIRES = estimate needs the full global route (ECO_GRT_CRITICAL_NETS above 0)"
}
set micron 0


# 1. Mode shift, in its own session
if {$estimate} {
  set wires estimate
} else {
  eco_extract $input_odb 5_3_eco_in.spef
  set wires $::env(STAGE_DIR)/5_3_eco_in.spef
}
exec env ECO_SHIFT_IN=$::env(STAGE_DIR)/$input_odb \
  ECO_SHIFT_SPEF=$wires \
  ECO_SHIFT_SDC=$::env(SHIFT_SDC_FILE) \
  ECO_SHIFT_OUT=$::env(STAGE_DIR)/5_3_eco_shift.odb \
  ECO_SHIFT_NEW=$::env(STAGE_DIR)/5_3_eco_shift.cells \
  ECO_SHIFT_MARGIN=$::env(ECO_SHIFT_MARGIN) \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(PROJECT_SCRIPTS)/eco_shift_ports.tcl >@ stdout 2>@ stderr

# The functional mode on the extracted wires, or on the estimate, which is
# made once the SDC has named the clock nets
if {$estimate} {
  load_stage 5_3_eco_shift.odb 1
  estimate_wires
} else {
  load_stage 5_3_eco_shift.odb 1 $wires
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

report_worst "start"
eco_worst_paths "start" 10

# A database with wires keeps them where no edit touches them, and the
# incremental global route gives the changed nets their guides; on the
# global route the whole top is routed globally again after the edits
if {!$estimate} {
  global_route -start_incremental
}


# The state of every cell before the edits; the shift session's cells count
# as new
set shift_cells [dict create]
set file [open $::env(STAGE_DIR)/5_3_eco_shift.cells]
foreach name [split [string trim [read $file]] \n] {
  dict set shift_cells $name 1
}
close $file
set before [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $shift_cells [$inst getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set moved_nets [dict create]

# Worst slack of the paths through a set of pins, in ps (1e9 where none)
proc pin_slack {side corner args} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
              -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# A register's data input pins
proc data_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# 2. Scheduled skew for register paths with less setup slack at SS than
# ECO_SKEW_SLACK (ps): 0 on extracted wires; on the estimate, room for the
# detailed route, which took the state controller's path from write_empty
# to its SRAM address and write registers 29.1 and 42.8 ps below the repair
# estimates of run 46's two ECO route sessions
set margin $::env(ECO_SKEW_MARGIN)
set skew_slack $::env(ECO_SKEW_SLACK)
set nets [leaf_nets [tree_nets $block]]
set launches [dict create]
set captures [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $skew_slack \
                    -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
  set slack [get_property $path_end slack]
  set from [get_cells -of_objects [get_property $path_end startpoint]]
  set to [get_cells -of_objects [get_property $path_end endpoint]]
  set need [expr {$margin - $slack}]
  foreach {store cell} [list launches $from captures $to] {
    # The database's name, whose brackets are escaped, so that findInst and
    # the timer's get_cells and get_pins find the register: run 47's first
    # ECO took the timer's full name and found none of the three capturing
    # registers of write_empty's paths (sram_addr[1][0] and the like)
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists [set $store] $name] || [dict get [set $store] $name] < $need} {
      dict set $store $name $need
    }
  }
}
puts "ECO skew: [dict size $launches] launching and [dict size $captures] capturing registers on paths under $skew_slack ps"

# Try a register earlier (launch) or later (capture) by need; keep the move
# only where the register's other side keeps the margin at both corners. A
# capturing register with no later leaf net within reach takes up to
# ECO_SKEW_PADS delay buffers on its clock pin instead (pad_clock_pin), as
# the port registers do in step 4: in run 46 the registers that capture
# write_empty's paths sat on a leaf net 97 ps earlier than write_empty's, and
# no leaf within reach arrived later.
proc try_skew {block nets name need direction margin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set clock [$inst findITerm CLK]
  set old_net [$clock getNet]
  if {[lsearch -exact [lmap entry $nets {[lindex $entry 0] getName}] [$old_net getName]] < 0} {
    puts "ECO skew: $name $direction left, its clock net [$old_net getName] is no leaf of the tree"
    return 0
  }
  set arrival [clock_arrival_ps $name/CLK slow]
  set target [expr {$direction eq "early" ? $arrival - $need : $arrival + $need}]
  lassign [inst_xy $inst] x y
  set best [nearest_tree_net $nets $target $x $y $::env(ECO_SKEW_REACH)]
  set padded {}
  if {($best eq "" || $best eq $old_net) && ($direction ne "late" || $::env(ECO_SKEW_PADS) <= 0)} {
    puts [format "ECO skew: %s %s left, no other leaf net within reach arrives near %.1f ps" $name $direction $target]
    return 0
  }
  set pins [data_pins $name]
  set before [list [pin_slack max slow -from $name/CLK] [pin_slack max slow -to $pins] \
                [pin_slack min fast -from $name/CLK] [pin_slack min fast -to $pins]]
  if {$best eq "" || $best eq $old_net} {
    while {[llength $padded] < $::env(ECO_SKEW_PADS) && [clock_arrival_ps $name/CLK slow] < $target - 5.0} {
      lappend padded [pad_clock_pin $block $inst $x $y skew_[llength $padded]]
    }
    if {![llength $padded]} {
      return 0
    }
    set via "behind [llength $padded] delay buffers"
  } else {
    move_clock $inst $best
    set via "on [$best getName]"
  }
  set after [list [pin_slack max slow -from $name/CLK] [pin_slack max slow -to $pins] \
               [pin_slack min fast -from $name/CLK] [pin_slack min fast -to $pins]]
  set moved [clock_arrival_ps $name/CLK slow]
  # Slacks: setup from the register, setup into it, hold from it, hold into
  # it. An earlier clock mends the first and costs the second and third; a
  # later one mends the second and costs the first and fourth. The move
  # stays where it mends its side and the costed sides keep the margin, or
  # do not get worse; hold may fall to ECO_SKEW_HOLD_FLOOR, since the hold
  # repair below mends it (run 29's first ECO refused write_empty 70 ps
  # earlier for one short path at -28.4 ps).
  if {$direction eq "early"} {
    set mend 0
    set costs [list 1 $margin 2 $::env(ECO_SKEW_HOLD_FLOOR)]
  } else {
    set mend 1
    set costs [list 0 $margin 3 $::env(ECO_SKEW_HOLD_FLOOR)]
  }
  set keep [expr {[lindex $after $mend] > [lindex $before $mend]}]
  foreach {index limit} $costs {
    if {[lindex $after $index] < $limit && [lindex $after $index] < [lindex $before $index]} {
      set keep 0
    }
  }
  if {!$keep} {
    if {[llength $padded]} {
      foreach buffer [lreverse $padded] {
        unpad_clock_pin $inst $buffer
      }
    } else {
      move_clock $inst $old_net
    }
    puts [format "ECO skew: %s %s by %.0f ps refused (%.1f -> %.1f ps %s), slacks %s -> %s" \
      $name $direction $need $arrival $moved $via \
      [lmap v $before {format %.1f $v}] [lmap v $after {format %.1f $v}]]
    return 0
  }
  puts [format "ECO skew: %s %s, clock %.1f -> %.1f ps %s, slacks %s -> %s" \
    $name $direction $arrival $moved $via \
    [lmap v $before {format %.1f $v}] [lmap v $after {format %.1f $v}]]
  return 1
}

set skewed 0
dict for {name need} $launches {
  incr skewed [try_skew $block $nets $name $need early $margin]
}
dict for {name need} $captures {
  if {[pin_slack max slow -to [data_pins $name]] >= $skew_slack} continue
  incr skewed [try_skew $block $nets $name $need late $margin]
}
puts "ECO skew: $skewed registers moved"
report_worst "after scheduled skew"

# 3. Register clock pins over the slew limit on trunk nets
set all_nets [tree_nets $block]
set leaves [leaf_nets $all_nets]
set leaf_names [lmap entry $leaves {[lindex $entry 0] getName}]
set slewed 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [lsearch -exact $leaf_names [$net getName]] >= 0} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin_name [iterm_name $iterm]
  set arrival [clock_arrival_ps $pin_name slow]
  lassign [inst_xy $inst] x y
  set best [nearest_tree_net $leaves $arrival $x $y $::env(ECO_SKEW_REACH)]
  if {$best eq ""} continue
  move_clock $inst $best
  puts [format "ECO slew: %s from %s to %s, arrival %.1f -> %.1f ps, slew %.1f ps" $name \
    [$net getName] [$best getName] $arrival [clock_arrival_ps $pin_name slow] \
    [get_property $pin slew_max]]
  incr slewed
}
puts "ECO slew: $slewed registers moved to leaf nets"
repair_clock_slew $::env(CLOCK_SLEW_LIMIT)

# 4. Port registers to the mean arrival, for sign-off's port skew bar
# (eco_port_skew in eco_common.tcl)
eco_port_skew $block $leaves port

# 5. Repairs, with every placed cell held. The moves above change nets
# outside the resizer, which leaves its estimate with nets to update that it
# refuses to repair on (EST-0104, run 37's first attempt), so the estimate
# and the extracted wires are read again first.
eco_read_spef $wires
report_worst "before the repairs"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
report_worst "after slew and capacitance repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -repair_tns 100 -max_passes 20
report_worst "after setup repair"
# On the estimate, hold keeps the global route stage's margin for the
# difference from the routed wires (ECO_ESTIMATE_HOLD_MARGIN)
set hold_margin [expr {$estimate ? $::env(ECO_ESTIMATE_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffer_removal
report_worst "after hold repair"

# 6. Legalize the new and resized cells only
foreach inst $held {
  if {[dict exists $before [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Scan registers whose SE pin has a global-routing cell edge on its bare M2
# end move along their row first (eco_bare_ends): the ECO routes of runs 29 and
# 30 stopped on three such pins (DRT-1231), in the router's first and third
# passes, on nets that the ECO had and had not touched. The D and SI pins of
# the same cell have bare ends by the same rule and are not moved; run 31
# then stopped on an SI pin, and on an SE pin whose cell edge lay on the
# right-hand via, which the rule does not take as bare.
lassign [eco_clear_bare_ends $block $::env(ECO_BARE_END_PINS)] bare_moved bare_stuck
puts "ECO bare ends: $bare_moved cells moved, $bare_stuck without a free place"

# Nets of the new, resized and moved cells, and of the moved clock pins, lose
# their wires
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
    dict set moved_nets [$net getName] 1
  }
}
set unwired 0
foreach name [dict keys $moved_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: $changed cells new or changed, $unwired nets lose their wires"

# Nets that the shift session changed have no wires; touching a pin of each
# marks it for the incremental router. This comes after the repairs, since a
# touched net loses its extracted wire in the timer (run 29's first ECO:
# hold fell from +1.9 to -99.8 ps at FF where the touch came first).
set touched 0
set untouched {}
if {!$estimate} {
  set untouched [$block getNets]
}
foreach net $untouched {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
  incr touched
}
puts "ECO: $touched nets without wires marked for routing"

if {!$estimate} {
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_3_eco_congestion.rpt
}
global_connect

# Every signal net then loses its wires and keeps its global-routing guides,
# so that the route session routes the whole top from its guides, as the
# detailed route stage does. Routes over the old wires stopped on pins
# without an access point (DRT-1231) in runs 29 to 31, on nets that the ECO
# had and had not touched; the detailed route stage of run 28, from guides
# alone, never did. The sign-off tool's notes on closing (asap7, at 20,000
# cells and more) report slack within 7 ps after a route from kept guides.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: $rewired more nets lose their wires and keep their guides"

# The incremental global route lays the changed nets on whatever layer has
# room: in run 32 the nets of two resized buffers in u_state_ctrl's ahb_read
# paths, which run 28's route had on M5 and M7, came out with 100 and 107 um
# on M3, and setup fell from +4.0 ps before routing to -83.0 ps. Since every
# wire is drawn anew from the guides, the whole top is routed globally again,
# with the share ECO_GRT_CRITICAL_NETS (percent) of the nets with the least
# slack laid on the layers of least resistance. On run 32's database, a
# global route so gave those nets' guides 2 um of M3 in place of 111 um, and
# setup on the global route's wires +15.0 ps in place of -30.6 ps; the same
# route without the critical nets gave -14.0 ps (runs/top_eco.rst). The
# critical nets are chosen on placement estimates, clock wires on M5 as in
# the tree stage.
if {$::env(ECO_GRT_CRITICAL_NETS) > 0} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_worst "estimated on placement, before the global route"
  pin_access
  global_route -congestion_iterations 100 -resistance_aware \
    -critical_nets_percentage $::env(ECO_GRT_CRITICAL_NETS) \
    -congestion_report_file $::env(STAGE_DIR)/reports/5_3_eco_congestion_full.rpt
  global_connect
  estimate_parasitics -global_routing
  report_worst "estimated on the global route"
}

eco_worst_paths "before the route" 10

# With ECO_STOP_BEFORE_ROUTE = 1 (a trial on a copy of the stage's inputs),
# the stage saves its globally routed database and stops before the route
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  save_stage 5_3_eco_grt.odb
  puts "ECO: stopped before the route (ECO_STOP_BEFORE_ROUTE)"
  exit 0
}

# The detailed route runs in a session of its own (eco_route.tcl), which
# saves the stage's database and times it. A router that stops mid-run keeps
# its partial routes in its own session: run 29's retry in the same session
# began its first pass with 32,272 violations against 4,186 at 80% the first
# time. After a DRT-1231 stop, this session moves the instance, routes its
# nets again globally, saves the database, and a new session routes it.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  save_stage 5_3_eco_grt.odb
  set route_log $::env(STAGE_DIR)/reports/5_3_eco_route_$attempt.log
  set failed [catch {exec env ECO_ROUTE_IN=5_3_eco_grt.odb \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_SCRIPTS)/eco_route.tcl |& tee $route_log >@ stdout} message]
  if {!$failed} break
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || ![llength $pins]} {
    error "ECO: detailed route failed, see $route_log: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [eco_find_inst $block [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for $pin"
    }
    set dx [eco_clear_worker_edge $block $inst]
    if {$dx eq ""} {
      error "ECO: no free place clear of the worker edges for [$inst getName]"
    }
    puts "ECO: $pin has no access point in its worker; [$inst getName] moves by\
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
    $::env(STAGE_DIR)/reports/5_3_eco_congestion_$attempt.rpt
  global_connect
}
