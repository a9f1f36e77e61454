# Implementation targets

source $::env(PROJECT_SCRIPTS)/load.tcl

set level $::env(DESIGN_NAME)
set failures 0
set results {}

# Print one line a target and keep it for the results file
proc verdict {pass target figure limit {note ""}} {
  set line "[expr {$pass ? "PASS" : "FAIL"}] $target $figure $limit"
  if {$note ne ""} {
    append line " ($note)"
  }
  puts $line
  if {!$pass} {
    incr ::failures
  }
  lappend ::results [list $target $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc stop {message} {
  puts "FAIL targets: $message"
  exit 1
}

proc optional_env {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Check the inputs
set odb $::env(CHECK_ODB)
set sdc [optional_env TARGETS_SDC]
if {$sdc eq ""} {
  set sdc $::env(SDC_FILE)
}
set schedule_file [optional_env TARGETS_SCHEDULE]
set lane_results [optional_env TARGETS_LANE_RESULTS]
set spefs [dict create]
foreach corner $::env(CORNERS) {
  set spef [optional_env TARGETS_SPEF_[string toupper $corner]]
  if {$spef ne ""} {
    dict set spefs $corner $spef
  }
}
foreach path [concat [list $odb $sdc] [dict values $spefs]] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# Load the database, or a DEF with the kit's views, and the functional constraints
puts "Reading $odb"
source $::env(PLATFORM_TCL)
read_libraries
if {[string match *.def $odb]} {
  read_physical
  foreach lef [optional_env TARGETS_LEFS] {
    read_lef $lef
  }
  read_def $odb
  source $::env(MAKE_TRACKS)
} else {
  read_db $odb
}
read_sdc $sdc
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  stop "$sdc does not source sign-off's clock arrival procedures (sdc.tcl)"
}

# Read the extracted parasitics where they exist, else estimate them from placement
if {[dict size $spefs] == [llength $::env(CORNERS)]} {
  dict for {corner spef} $spefs {
    puts "Reading $spef"
    read_spef -corner $corner $spef
  }
} elseif {[dict size $spefs] > 0} {
  stop "a SPEF is given for [dict keys $spefs] only"
} else {
  puts "Estimating parasitics from placement"
  estimate_parasitics -placement
}

# The number of clock gates' clock pins that a schedule pattern names. Such a
# line moves the gate, so that its registers come near the mean.
proc gate_clock_pins {pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[string match $pattern "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        incr count
      }
    }
  }
  return $count
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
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
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
puts "[llength $cells] cells, [llength $macros] macros, [llength $lanes] lanes"

# Clock sinks
#
# Arrivals are sign-off's measure, midway between early and late at each
# corner. Clock gates are no sinks. A lane's registers arrive at its pin's
# arrival plus the lane's own latency, from the lane's run.
proc arrival_ps {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner time} [dict get $times $clock] {sta::time_sta_ui $time}]
}

set clock clk_core
set registers [dict create]
set leaf_fanout [dict create]
set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $all_latencies $clock]} {
  dict for {pin corners} [dict get $all_latencies $clock] {
    dict set registers [sta::get_full_name $pin] [dict map {corner time} $corners {sta::time_sta_ui $time}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict incr leaf_fanout [$net getName]
    }
  }
}
set macro_pins [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set times [arrival_ps [get_pins $name] $clock]
    if {[dict size $times]} {
      dict set macro_pins $name $times
    }
  }
}
set lane_pins [dict create]
set rif_pins [dict create]
foreach inst $lanes {
  set name "[$inst getName]/clk_core"
  dict set lane_pins $name [arrival_ps [get_pins $name] $clock]
  set rif_pin [get_pins "[$inst getName]/clk_rif"]
  set rif_clocks [get_property $rif_pin clocks]
  if {[llength $rif_clocks] == 1} {
    dict set rif_pins $name [arrival_ps $rif_pin [get_full_name $rif_clocks]]
  }
}
puts "$clock reaches [dict size $registers] registers, [dict size $macro_pins] macro clock pins, [dict size $lane_pins] lanes"

# Tell a built tree from a placed database: before the tree one net drives
# thousands of clock pins, after it no leaf net drives more than a cluster
set widest [tcl::mathfunc::max 0 {*}[dict values $leaf_fanout]]
set tree [expr {[dict size $registers] > 0 && $widest <= 200}]
puts "Widest clock leaf net drives $widest register clock pins: [expr {$tree ? "tree built" : "no tree"}]"

# Read the lane's own latencies
set lane_latency [dict create]
if {[llength $lanes] && $lane_results ne "" && [file exists $lane_results]} {
  set file [open $lane_results]
  foreach line [split [read $file] \n] {
    if {[regexp {^lane_register_(min|mean|max)_(\w+)_ps\t(\S+)} $line -> kind corner value] && $value ne "none"} {
      dict set lane_latency $corner $kind $value
    }
  }
  close $file
}

# Read the schedule: pin pattern, clock, offset in ps from the mean register arrival, path
set schedule {}
if {$schedule_file ne ""} {
  if {![file exists $schedule_file]} {
    stop "schedule $schedule_file is missing"
  }
  set file [open $schedule_file]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] pattern entry_clock offset path
    if {![string is double -strict $offset]} {
      stop "schedule line has no offset: $line"
    }
    if {$entry_clock eq $clock} {
      lappend schedule [list $pattern $offset $path]
    }
  }
  close $file
  puts "[llength $schedule] scheduled offsets on $clock in $schedule_file"
} elseif {$level eq "ric_top"} {
  stop "the top needs its clock schedule (TARGETS_SCHEDULE)"
}

# Insertion, skew and offsets at each corner
#
# Insertion runs from the port to every sink. Skew spans the sinks that no
# schedule line names. An offset is a named sink's arrival less the mean
# register arrival, at most 150 ps either way, and each named pin must arrive
# on the planned side of the mean. For a lane the offset is that of its
# registers, while the schedule's figure is its pin's.
set insertion_limit 595
set skew_limit 100
set offset_limit 150
foreach corner $::env(CORNERS) {
  set lane_ready [expr {[llength $lanes] == 0 || [dict exists $lane_latency $corner max]}]
  if {!$tree || !$lane_ready} {
    set reason [expr {$tree ? "no lane figures in [expr {$lane_results eq "" ? "TARGETS_LANE_RESULTS" : $lane_results}]" : "no tree"}]
    verdict 0 ${clock}_insertion_${corner}_ps none $insertion_limit $reason
    verdict 0 ${clock}_skew_${corner}_ps none $skew_limit $reason
    foreach entry $schedule {
      verdict 0 ${clock}_offset_${corner}_ps:[lindex $entry 0] none $offset_limit $reason
    }
    continue
  }

  # Each sink as its name, earliest, mean and latest register arrival
  set sinks {}
  set total 0.0
  dict for {name times} $registers {
    set time [dict get $times $corner]
    lappend sinks [list $name $time $time $time]
    set total [expr {$total + $time}]
  }
  set reference [expr {$total / max(1, [dict size $registers])}]
  dict for {name times} $macro_pins {
    set time [dict get $times $corner]
    lappend sinks [list $name $time $time $time]
  }
  dict for {name times} $lane_pins {
    set time [dict get $times $corner]
    set inner [dict get $lane_latency $corner]
    lappend sinks [list $name [expr {$time + [dict get $inner min]}] [expr {$time + [dict get $inner mean]}] \
      [expr {$time + [dict get $inner max]}]]
  }

  # Each lane's clk_rif pin within the tolerance that the lane's constraints
  # carry of its clk_core pin
  set rif_tolerance 40
  foreach name [dict keys $lane_pins] {
    set lane [file dirname $name]
    if {![dict exists $rif_pins $name] || ![dict exists $rif_pins $name $corner]} {
      verdict 0 ${lane}_rif_match_${corner}_ps none $rif_tolerance "clk_rif pin has no single clock"
      continue
    }
    set apart [expr {[dict get $rif_pins $name $corner] - [dict get $lane_pins $name $corner]}]
    verdict [expr {abs($apart) <= $rif_tolerance}] ${lane}_rif_match_${corner}_ps [format %.1f $apart] \
      $rif_tolerance "clk_rif pin less clk_core pin"
  }

  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
  verdict [expr {$latest <= $insertion_limit}] ${clock}_insertion_${corner}_ps [format %.1f $latest] $insertion_limit \
    [format "mean register %.1f" $reference]

  set scheduled [dict create]
  foreach entry $schedule {
    lassign $entry pattern planned path
    set offsets {}
    set arrivals {}
    set wrong_side 0
    foreach sink $sinks {
      lassign $sink name earliest mean latest
      if {![string match $pattern $name]} continue
      dict set scheduled $name 1
      lappend offsets [expr {$mean - $reference}]
      set arrival [expr {[dict exists $lane_pins $name] ? [dict get $lane_pins $name $corner] : $mean}]
      lappend arrivals $arrival
      if {($arrival - $reference) * $planned < 0} {
        incr wrong_side
      }
    }
    set target ${clock}_offset_${corner}_ps:$pattern
    if {![llength $offsets] && [gate_clock_pins $pattern] > 0} {
      puts "NOTE $target moves a clock gate's pin up the tree, and its registers count as unscheduled sinks"
      continue
    }
    if {![llength $offsets]} {
      verdict 0 $target none $offset_limit "names no $clock sink"
      continue
    }
    set worst 0.0
    foreach offset $offsets {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    set note [format "planned %s, %d sinks, pin arrival %.1f to %.1f, %s" $planned [llength $offsets] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $path]
    if {$wrong_side} {
      set note "$wrong_side pins on the wrong side of the mean, $note"
    }
    verdict [expr {abs($worst) <= $offset_limit && !$wrong_side}] $target [format %.1f $worst] $offset_limit $note
  }

  set free [lmap sink $sinks {expr {[dict exists $scheduled [lindex $sink 0]] ? [continue] : $sink}}]
  if {[llength $free]} {
    set skew [expr {[tcl::mathfunc::max {*}[lmap sink $free {lindex $sink 3}]] - [tcl::mathfunc::min {*}[lmap sink $free {lindex $sink 1}]]}]
    verdict [expr {$skew <= $skew_limit}] ${clock}_skew_${corner}_ps [format %.1f $skew] $skew_limit \
      "[llength $free] unscheduled sinks"
  } else {
    verdict 0 ${clock}_skew_${corner}_ps none $skew_limit "every sink is scheduled"
  }

  # Keep the register figures for the top
  if {$level eq "ric_lane"} {
    set times [lmap sink $sinks {lindex $sink 2}]
    lappend results [list lane_register_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$times]] - -]
    lappend results [list lane_register_mean_${corner}_ps [format %.1f $reference] - -]
    lappend results [list lane_register_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$times]] - -]
  }
}

# Hold buffers, which repair_timing names hold*, against the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt 0
set counted 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  incr counted
}
set hold_limit [expr {$level eq "ric_lane" ? 8 : 10}]
set hold_share [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]
verdict [expr {$hold_share < $hold_limit}] hold_buffer_area_pct [format %.2f $hold_share] $hold_limit \
  [format "%d buffers, %.1f of %.1f um2" $hold_count $hold_area $cell_area]

# SLVT share of cells
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
verdict [expr {$slvt_share <= 25}] slvt_cells_pct [format %.2f $slvt_share] 25 "$slvt of $counted cells"

# Utilization
#
# The lane counts its cells and taps over its core. The top counts its own
# cells, taps and SRAMs over the die less the lane footprints, because
# sign-off counts the lanes as macros. The target sized each outline, and the
# tree and repair move the final area by a few percent, so a figure within 2
# points of the target passes. A larger miss means that the outline should be
# drawn again.
set used 0.0
foreach inst $cells {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
if {$level eq "ric_lane"} {
  set free [box_area [$block getCoreArea]]
  set target 58
} else {
  set free [box_area [$block getDieArea]]
  foreach inst $macros {
    set used [expr {$used + [box_area [$inst getBBox]]}]
  }
  foreach inst $lanes {
    set free [expr {$free - [box_area [$inst getBBox]]}]
  }
  set target 52
}
set utilization [expr {100.0 * $used / max($free, 1e-9)}]
verdict [expr {abs($utilization - $target) <= 2}] utilization_pct [format %.1f $utilization] $target \
  [format "%.0f of %.0f um2, within 2 points" $used $free]

# Channels between lanes and between macros at the top
#
# Each pair of facing blocks with nothing between them leaves a gap. A gap at
# most 12 um wide is a channel. A wider gap is a logic region only where its
# cells cover at least 40% of it, within 12 points of the top's 52%, or it is
# a channel that is too wide.
proc gap_cells {x0 y0 x1 y1} {
  set area 0.0
  foreach box $::cell_boxes {
    lassign $box a b c d
    set w [expr {min($c, $x1) - max($a, $x0)}]
    set h [expr {min($d, $y1) - max($b, $y0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  return $area
}

if {$level eq "ric_top"} {
  set cell_boxes {}
  foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cell_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set blocks {}
  foreach inst [concat $macros $lanes] {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set channels {}
  set regions {}
  foreach first $blocks {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $blocks {
      lassign $second name_b bx0 by0 bx1 by1
      # Facing east to west, then north to south
      foreach axis {x y} {
        if {$axis eq "x"} {
          set low [expr {max($ay0, $by0)}]
          set high [expr {min($ay1, $by1)}]
          set gap_box [list $ax1 $low $bx0 $high]
          set width [expr {$bx0 - $ax1}]
        } else {
          set low [expr {max($ax0, $bx0)}]
          set high [expr {min($ax1, $bx1)}]
          set gap_box [list $low $ay1 $high $by0]
          set width [expr {$by0 - $ay1}]
        }
        if {$width < 0 || $high - $low <= 0} continue
        lassign $gap_box x0 y0 x1 y1
        set between 0
        foreach other $blocks {
          lassign $other name_c cx0 cy0 cx1 cy1
          if {$name_c in [list $name_a $name_b]} continue
          if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
            set between 1
            break
          }
        }
        if {$between} continue
        set pair "$name_a|$name_b"
        if {$width <= 12} {
          lappend channels [list $width $pair]
          continue
        }
        set density [expr {[gap_cells $x0 $y0 $x1 $y1] / max(($x1 - $x0) * ($y1 - $y0), 1e-9)}]
        if {$density >= 0.4} {
          lappend regions [expr {100 * $density}]
        } else {
          lappend channels [list $width $pair]
        }
      }
    }
  }
  if {[llength $regions]} {
    puts [format "%d gaps wider than 12 um hold logic, with %.0f to %.0f%% cells" [llength $regions] \
      [tcl::mathfunc::min {*}$regions] [tcl::mathfunc::max {*}$regions]]
  }
  if {[llength $channels]} {
    lassign [lindex [lsort -real -decreasing -index 0 $channels] 0] widest pair
    verdict [expr {$widest <= 12}] top_channel_um [format %.2f $widest] 12 \
      "[llength $channels] channels, widest $pair"
  } else {
    verdict 0 top_channel_um none 12 "no facing blocks"
  }
}

# Write the results for the top's run and the records
set results_file [optional_env TARGETS_RESULTS]
if {$results_file ne ""} {
  file mkdir [file dirname $results_file]
  set file [open $results_file w]
  puts $file "# target\tfigure\tlimit\tverdict"
  foreach result $results {
    puts $file [join $result \t]
  }
  close $file
  puts "Wrote $results_file"
}

if {$failures} {
  puts "Targets: $failures failed"
  exit 1
}
puts "Targets: all passed"
