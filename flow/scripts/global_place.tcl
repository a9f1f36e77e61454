# Global placement and scan stitching

source $::env(PROJECT_SCRIPTS)/load.tcl
load_stage 2_4_scan.odb

set block [ord::get_db_block]

# Remove synthesis buffers, so that repair rebuilds them on placed wires
remove_buffers

# Place for timing and routability
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Stitch each chain by location
#
# SCAN_CHAINS lists one clock:index pair a chain. The scan flip-flops of each
# clock are ordered along rows about 10 um tall, in alternate directions, and cut
# into equal chains. A chain runs from scan_in[index] to scan_out[index], with
# no mix of clocks and no synchronizer in it.
proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name $clocks]
}

set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [flop_clock $inst]
  if {$clock eq ""} {
    utl::error FLW 901 "Scan flip-flop [$inst getName] has no single clock"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

set chains [dict create]
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] clock index
  dict lappend chains $clock $index
}

dict for {clock indices} $chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 902 "No scan flip-flop is clocked by $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $clock]]]
  set count [llength $ordered]
  set chain_count [llength $indices]
  for {set c 0} {$c < $chain_count} {incr c} {
    set index [lindex $indices $c]
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count - 1}]
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]

    # Start the chain at whichever end lies nearer its scan input
    set members [lmap entry [lrange $ordered $first $last] {lindex $entry 2}]
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [[lindex $members 0] getLocation] head_x head_y
    lassign [[lindex $members end] getLocation] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
      set members [lreverse $members]
    }
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
      }
      set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous

    # Remove the tie cell that held the scan output low before stitching, so
    # that its net no longer bears the port's name
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "Chain $index on $clock: [llength $members] flip-flops"
  }
}

# Drop the logic that drove the scan outputs before stitching
eliminate_dead_logic

# Give each tie cell's load a tie cell of its own beside it. Synthesis keeps
# the hierarchy, so constant inputs of a submodule share one tie cell, which
# drove 435 pins in the lane (3.2 ns of slew).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
estimate_parasitics -placement

# Connect the supply pins of the new buffers
global_connect

save_stage 3_1_place_gp.odb
