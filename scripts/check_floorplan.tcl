# Floorplan and scan check

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(FLOW_LEVEL_DIR)/pin_sides.tcl

set failures 0
proc verdict {name problems {note ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name$note"
    return
  }
  puts "FAIL $name ([llength $problems])"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  incr ::failures
}

# Load the placed database, or a DEF with the kit's views
source $::env(PLATFORM_TCL)
read_libraries
if {[string match *.def $::env(CHECK_ODB)]} {
  read_physical
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(CHECK_ODB)
  source $::env(MAKE_TRACKS)
} else {
  read_db $::env(CHECK_ODB)
}
set_layers
if {![string match *.def $::env(CHECK_ODB)]} {
  read_sdc $::env(SDC_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
puts "Checking $::env(CHECK_ODB) against the $level settings"

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Sort the instances
set cells {}
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ric_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check the utilization
#
# The lane counts its cells over its core. The top counts its cells and SRAMs
# over the core less the lanes' footprints, since sign-off counts the lanes as
# macros.
set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used $cell_area
set free $core_area
foreach inst $macros {
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
foreach inst $lanes {
  set free [expr {$free - [box_area [$inst getBBox]]}]
}
if {$level eq "ric_lane"} {
  set target $::env(LANE_UTILIZATION)
} else {
  set target $::env(TOP_UTILIZATION)
}
set utilization [expr {$free > 0 ? $used / $free : 99.0}]
set problems {}
if {$utilization > $target} {
  lappend problems [format "utilization %.1f%% is over the target %.1f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
verdict "utilization" $problems [format " (%.1f%%, target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]

# Check macro orientation, and that pins face the logic rather than the die edge
set die [$block getDieArea]
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend problems "[$inst getName] is turned $orient"
    continue
  }
  if {$orient eq "R0"} {
    set room [microns [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set room [microns [expr {[$core xMax] - [$box xMax]}]]
  }
  if {$room < $halo} {
    lappend problems [format "%s faces its pins %.1f um from the core edge" [$inst getName] $room]
  }
}
verdict "macro orientation" $problems " ([llength $macros] macros)"

# Check the halos: no standard cell may lie in a macro's keep-out
set problems {}
if {[llength $macros]} {
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
          [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
        lappend problems "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
verdict "macro halos of $halo um" $problems

# Check the lane stack: north to south in order, aligned, with gaps of at most 12 um
set problems {}
if {[llength $lanes]} {
  set previous ""
  for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    if {$lane eq "NULL"} {
      lappend problems "u_lane$k is missing"
      continue
    }
    if {[$lane getOrient] ni {R0 MX}} {
      lappend problems "u_lane$k is turned [$lane getOrient]"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[[$previous getBBox] yMin] - [[$lane getBBox] yMax]}]]
      if {$gap < 0 || $gap > 12} {
        lappend problems [format "gap above u_lane%d is %.2f um" $k $gap]
      }
      if {[[$previous getBBox] xMin] != [[$lane getBBox] xMin]} {
        lappend problems "u_lane$k is not aligned with the lane above"
      }
    }
    set previous $lane
  }
}
verdict "lane stack" $problems " ([llength $lanes] lanes)"

# Check each pin's side
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected [pin_side $pin_sides $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side ne $expected} {
    lappend problems "$name is on the $side edge, not the $expected"
  }
}
verdict "pin sides" $problems " ([llength [$block getBTerms]] pins)"

# Check routing layers against the limits
set limits [open [file normalize $::env(FLOW_LEVEL_DIR)/../../signoff/$level.limits.toml]]
set text [read $limits]
close $limits
regexp {top_layer = "([^"]+)"} $text -> top_layer
regexp {top_supply_layer = "([^"]+)"} $text -> top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend problems "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      set limit [expr {$supply ? $supply_level : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend problems "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers" $problems " (signals to $top_layer, supplies to $top_supply_layer)"

# Check the scan chains, once they are stitched
set problems {}
set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set on_chain [dict create]
set chain_count 0

# Trace each chain back from its scan output, through buffers, to its scan input
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] clock index
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_out\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set reaches_in 0
  while 1 {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
      set reaches_in 1
      break
    }
    set term [driver $net]
    if {$term eq ""} break
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      dict set on_chain [$inst getName] $index
      set flop_clock [get_property [get_pins [$inst getName]/CLK] clocks]
      if {$flop_clock ne ""} {
        lappend clocks [get_full_name $flop_clock]
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  if {$length == 0} {
    continue
  }
  incr chain_count
  if {!$reaches_in} {
    lappend problems "chain $index does not start at scan_in\[$index\]"
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list $clock]} {
    lappend problems "chain $index runs on {$clocks}, not $clock"
  }
  puts "  chain $index: $length flip-flops on $clocks"
}
if {$chain_count > 0} {
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
  verdict "scan chains" $problems " ($chain_count chains, [llength $scan_flops] flip-flops)"
} else {
  puts "SKIP scan chains (not stitched yet, [llength $scan_flops] scan flip-flops)"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
