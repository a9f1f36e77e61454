# Lane floorplan

source $::env(PROJECT_SCRIPTS)/load.tcl

# Read the netlist
source $::env(PLATFORM_TCL)
read_libraries
read_physical
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Measure the cell area, counting each DFFHQN as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}
puts [format "Cell area %.1f um2, scan adds %.1f um2 over %d flip-flops" $cell_area $scan_area $flops]

# Keep the frozen core of the lane width and its row count, and report the
# utilization that the area with scan and growth gives in it
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $scan_area) * (1.0 + $::env(LANE_GROWTH)) / $::env(LANE_UTILIZATION)}]
set core_width [expr {round($::env(LANE_WIDTH) / $site_width) * $site_width}]
set rows $::env(LANE_CORE_ROWS)
set core_height [expr {$rows * $row_height}]
puts [format "Core %.3f x %.3f um (%d rows), %.1f um2, %.1f%% with scan and growth (%d rows at %.0f%%)" \
  $core_width $core_height $rows [expr {$core_width * $core_height}] \
  [expr {100.0 * $core_area * $::env(LANE_UTILIZATION) / ($core_width * $core_height)}] \
  [expr {2 * int(ceil($core_area / $core_width / $row_height / 2.0))}] [expr {100.0 * $::env(LANE_UTILIZATION)}]]

# Leave a margin of four rows around the core for the grid's edge and the pins
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_layers

# Put each pin on its side
source $::env(FLOW_LEVEL_DIR)/pin_sides.tcl
set sides [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  dict lappend sides [pin_side $pin_sides $name] $name
}
dict for {side names} $sides {
  puts "[string totitle $side] pins [llength $names]"
}
set_io_pin_constraint -pin_names [dict get $sides west] -region left:*
set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_1_floorplan.odb
