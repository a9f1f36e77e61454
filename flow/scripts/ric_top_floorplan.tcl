# Top floorplan

source $::env(PROJECT_SCRIPTS)/load.tcl

# Read the netlist
source $::env(PLATFORM_TCL)
read_libraries
read_physical
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
proc bits {base count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    lappend names "$base\[$i\]"
  }
  return $names
}

# Find the macros by master
set lanes {}
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ric_lane"} {
    lappend lanes $inst
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend srams $master $inst
  }
}
set lanes [by_name $lanes]
dict for {master insts} $srams {
  puts "[llength $insts] x $master: [lmap inst $insts {$inst getName}]"
}
if {[llength $lanes] != 8} {
  utl::error FLW 910 "Found [llength $lanes] lanes, not 8"
}

# Measure the top's own cells, counting each DFFHQN as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "ric_lane"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
puts [format "Own cells %.1f um2, SRAMs %.1f um2, lane %.2f x %.2f um" $cell_area $macro_area $lane_width $lane_height]

# Size the die
#
# The area is the lanes' footprints plus the top's own cells (with tree and
# repair) and SRAMs at the utilization target. The die must also hold the lane
# stack under the north region, and the west column, a lane and the east
# region side by side. The larger of these sets the width.
set halo $::env(MACRO_HALO)
set gap $::env(LANE_GAP)
set ram_wide [$db findMaster fakeram7_256x256]
set regfile [$db findMaster fakeregfile_64x64]
set east_width [expr {[um [$ram_wide getWidth]] + 2 * $halo + $::env(EAST_LOGIC_WIDTH)}]
set north_height [expr {2 * [um [$regfile getHeight]] + 4 * $halo + $::env(CORRELATOR_BAND)}]
#
# Every macro stands on a grid of the row height and the M4 track pitch
# (2.16 um), so that its M4 edge pins, on tracks of its own with the same
# origin, fall on the top's M4 tracks. Off them, the router found no access
# point for a lane pin packed at two tracks' pitch (DRT-0073, top run 23).
# The lane pitch is the lane height and the least gap, rounded up to that grid,
# and the stack starts on the grid above the core's edge.
set macro_grid 2.16
set lane_pitch [expr {ceil(($lane_height + $gap) / $macro_grid - 1e-6) * $macro_grid}]
set gap [expr {$lane_pitch - $lane_height}]
set stack_height [expr {8 * $lane_height + 7 * $gap + $macro_grid}]
set own_area [expr {($cell_area * (1.0 + $::env(TOP_GROWTH)) + $macro_area) / $::env(TOP_UTILIZATION)}]
set area [expr {8 * $lane_width * $lane_height + $own_area}]
set aspect $::env(TOP_ASPECT)
set width [expr {max(sqrt($area / $aspect), ($stack_height + $north_height) / $aspect, $::env(WEST_COLUMN) + $lane_width + $east_width)}]
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_width [expr {ceil(($width - 2 * $margin) / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set free [expr {$core_width * $core_height - 8 * $lane_width * $lane_height}]
puts [format "Die %.3f x %.3f um, own utilization %.1f%% (target %.0f%%)" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / $free}] [expr {100 * $::env(TOP_UTILIZATION)}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_layers
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Place a macro on the site width and the macro grid, inside the core, and fix it
proc place {inst x y orient} {
  set grid $::macro_grid
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / $grid) * $grid}]
  if {$y + $height > $::core_y1 + 1e-6} {
    set y [expr {floor(($::core_y1 - $height) / $grid + 1e-6) * $grid}]
  }
  if {$y < $::core_y0 - 1e-6} {
    set y [expr {ceil($::core_y0 / $grid - 1e-6) * $grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Stack the lanes north to south beside the west column, u_lane0 under the north region
set lane_x [expr {$core_x0 + $::env(WEST_COLUMN)}]
set stack_bottom [expr {ceil($core_y0 / $macro_grid - 1e-6) * $macro_grid}]
set stack_top [expr {$stack_bottom + 7 * $lane_pitch + $lane_height}]
for {set k 0} {$k < 8} {incr k} {
  set lane [$block findInst u_lane$k]
  set y [expr {$stack_bottom + (7 - $k) * $lane_pitch}]
  place $lane $lane_x $y R0
  set lane_y($k) [um [lindex [$lane getLocation] 1]]
}
set lane_east [expr {$lane_x + $lane_width}]

# Place the waveform and state SRAMs in a column along the east edge, pins
# facing west toward the regressor generator and the engine, centred on the stack
set column {}
foreach master {fakeram7_64x256 fakeram7_256x256} {
  foreach inst [by_name [dict get $srams $master]] {
    lappend column $inst
  }
}
#
# The column splits in two halves around a channel at its middle, where
# clk_core enters. Its multiplexer stands at the pin, so that the port drives
# a short wire and the trunk starts at the east edge.
set entry $::env(CLOCK_ENTRY_CHANNEL)
set column_height [expr {-2 * $halo + $entry}]
foreach inst $column {
  set column_height [expr {$column_height + [um [[$inst getMaster] getHeight]] + 2 * $halo}]
}
set y [expr {$core_y0 + max(0.0, ($stack_height - $column_height) / 2)}]
set half [expr {[llength $column] / 2}]
foreach inst $column {
  set master [$inst getMaster]
  if {[lsearch -exact $column $inst] == $half} {
    set entry_y [expr {$y - $halo + $entry / 2}]
    set y [expr {$y + $entry}]
  }
  place $inst [expr {$core_x1 - [um [$master getWidth]]}] $y R0
  set y [expr {$y + [um [$master getHeight]] + 2 * $halo}]
}
set mux [$block findInst $::env(CLOCK_ENTRY_MUX)]
$mux setOrient R0
set mux_x [expr {$core_x0 + round(($core_x1 - 2.0 - $core_x0) / 0.054) * 0.054}]
set mux_y [expr {$core_y0 + floor(($entry_y - $core_y0) / 0.27) * 0.27}]
$mux setLocation [dbu $mux_x] [dbu $mux_y]
$mux setPlacementStatus FIRM

# Place the correlator's candidate and accumulator macros in two rows of
# four pairs in the north region, with the correlator logic between the rows.
# In each pair the candidate SRAM (MY) and the register file (R0) face their
# pins into a channel for that correlator lane's logic.
set candidates {}
set accumulators [by_name [dict get $srams fakeregfile_64x64]]
foreach inst [by_name [dict get $srams fakeram7_128x64]] {
  if {[string match *u_cand/* [$inst getName]]} {
    lappend candidates $inst
  } else {
    set history $inst
  }
}
set ram_small [$db findMaster fakeram7_128x64]
set candidate_width [um [$ram_small getWidth]]
set accumulator_width [um [$regfile getWidth]]
set accumulator_height [um [$regfile getHeight]]
set channel $::env(CORRELATOR_CHANNEL)
set pair_width [expr {$candidate_width + $channel + $accumulator_width + 2 * $halo}]
set rows [list [expr {$core_y1 - $accumulator_height}] [expr {$stack_top + $gap + $halo}]]
for {set c 0} {$c < 8} {incr c} {
  set row [expr {$c / 4}]
  set x [expr {$core_x0 + ($c % 4) * $pair_width}]
  set y [lindex $rows $row]
  place [lindex $candidates $c] $x $y MY
  place [lindex $accumulators $c] [expr {$x + $candidate_width + $channel}] $y R0
}

# Place the path history beside the peak search, at the east end of the lower row
set history_x [expr {$core_x0 + 4 * $pair_width}]
place $history $history_x [lindex $rows 1] R0

# Keep logic out of the SRAM halos. Tapcell cuts the rows there by the same
# width, so the placer and the taps leave the pin edges free for routing.
foreach inst [concat $column $candidates $accumulators [list $history]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Put the pins
#
# Each lane's antenna, rif clock, rif reset and scan pins sit at its height,
# inputs on the west edge and outputs on the east. clk_core and rst_core_n enter
# the east edge in the channel at the middle of the SRAM column, where the trunk
# to the north region and to the farthest lane is short. The rest go to the north edge east of the
# correlator rows, over the AHB logic.
source $::env(FLOW_LEVEL_DIR)/pin_sides.tcl
set placed {}
for {set k 0} {$k < 8} {incr k} {
  set low [expr {$lane_y($k) + 1}]
  set high [expr {$lane_y($k) + $lane_height - 1}]
  set scan [lrange [bits scan_in 32] [expr {4 * $k}] [expr {4 * $k + 3}]]
  set west [concat clk_rif$k "rst_rif_n\[$k\]" ant_in${k}_valid [bits ant_in${k}_iq 32] $scan]
  set scan [lrange [bits scan_out 32] [expr {4 * $k}] [expr {4 * $k + 3}]]
  set east [concat ant_out${k}_valid [bits ant_out${k}_iq 32] $scan]
  set_io_pin_constraint -pin_names $west -region left:$low-$high
  set_io_pin_constraint -pin_names $east -region right:$low-$high
  set placed [concat $placed $west $east]
}
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region right:[expr {$entry_y - 2}]-[expr {$entry_y + 2}]
set_io_pin_constraint -pin_names {frame_strobe scan_clk} -region left:[expr {$stack_top + 2}]-[expr {$die_height - 2}]
set placed [concat $placed clk_core rst_core_n frame_strobe scan_clk]
set north {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $placed} {
    lappend north $name
  }
}
set north_start [expr {$history_x + [um [$ram_small getWidth]] + 2 * $halo}]
set_io_pin_constraint -pin_names $north -region top:$north_start-[expr {$core_x1 - [um [$ram_wide getWidth]] - 2 * $halo}]
puts "North pins [llength $north]"
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Stop on a macro signal pin off the top's tracks of its layer
source $::env(PROJECT_SCRIPTS)/macro_tracks.tcl
check_macro_tracks $block

report_design_area
save_stage 2_1_floorplan.odb
