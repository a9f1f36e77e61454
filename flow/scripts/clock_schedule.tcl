# Clock schedule procedures

# The clock arrival of a pin at one corner in ps, midway between early and late
proc clock_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return ""
}

# The full name of an instance terminal, as the timer spells it
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The names of the instance terminals that a schedule pattern matches
proc scheduled_pins {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set name [iterm_name $iterm]
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# Disconnect every clock pin of the macros and return {iterm net} pairs
proc hold_macro_clock_pins {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend held [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "Held [llength $held] macro clock pins out of the tree"
  return $held
}

# Reconnect the held pins to the nets that they came from. The tree builder
# keeps the root net, so they hang at the root until the schedule moves them.
proc restore_macro_clock_pins {block held} {
  foreach pair $held {
    lassign $pair iterm net
    $iterm connect $net
  }
}

# Insert buffers at the root of a clock until its mean register arrival at the
# slow corner is within half a buffer of the reference clock's
proc match_clock_latency {block clock reference} {
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  delay_clock_net $block [[$port getNet] getName] $clock [mean_clock_arrival $reference slow]
}

# Insert buffers on a clock net, ahead of everything it drives, until the
# clock's mean register arrival at the slow corner reaches the target
proc delay_clock_net {block net_name clock target} {
  set cell $::env(CLOCK_DELAY_BUFFER)
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  for {set count 0} {$count < 40} {incr count} {
    if {[mean_clock_arrival $clock slow] > $target - 8.0} break
    set net [$block findNet $net_name]
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    insert_buffer -buffer_cell $cell -net $net_name -location [list $x $y] \
      -buffer_name [string map {/ _ [ _ ] _} $net_name]_delay_$count
    estimate_parasitics -placement
  }
  puts [format "Delayed %s by %d buffers on %s: mean %.1f ps at the slow corner" \
    $clock $count $net_name [mean_clock_arrival $clock slow]]
}

# Insert buffers in front of each clock pin that a pattern matches until it
# arrives with the pin of the same instance that it is matched to. Buffers go
# in batches sized from the delay that the last batch added, since every
# estimate of a large block's wires takes seconds.
proc match_pin_arrival {block pattern reference_pin} {
  set cell $::env(CLOCK_DELAY_BUFFER)
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach name [scheduled_pins $block $pattern] {
    set instance [file dirname $name]
    set reference $instance/$reference_pin
    set target [clock_arrival_ps $reference slow]
    set iterm [[$block findInst $instance] findITerm [file tail $name]]
    lassign [$iterm getAvgXY] found x y
    set step 20.0
    set count 0
    while {$count < 40} {
      set arrival [clock_arrival_ps $name slow]
      set gap [expr {$target - 8.0 - $arrival}]
      if {$gap <= 0} break
      set batch [expr {max(1, int($gap / $step) - 1)}]
      for {set i 0} {$i < $batch} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [list $name] \
          -location [list [expr {$x / $micron - 2.0}] [expr {$y / $micron}]] \
          -buffer_name [string map {/ _} $instance]_[file tail $name]_match_$count
        incr count
      }
      estimate_parasitics -placement
      set step [expr {max(5.0, ([clock_arrival_ps $name slow] - $arrival) / $batch)}]
    }
    puts [format "Matched %s to %s with %d buffers: %.1f against %.1f ps at the slow corner" \
      $name $reference $count [clock_arrival_ps $name slow] $target]
  }
}

# Read a schedule: one row a group of clock pins, pattern, offset in ps from
# the clock's mean register arrival at the slow corner, and the path it serves
proc read_clock_schedule {file} {
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] < 4} {
      error "Schedule row without pattern, clock, offset and path: $line"
    }
    lappend rows $fields
  }
  close $channel
  return $rows
}

# The nets of the buffer tree below a root net, each with its driver's
# arrival at the slow corner. The walk passes buffers only, never a clock gate
# or multiplexer, so a pin moved onto one of these nets keeps its clock.
proc clock_tree_nets {block root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [clock_arrival_ps [iterm_name $driver] slow]
      if {$arrival ne ""} {
        lappend nets [list $net $arrival [$net getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Move each scheduled pin to the net of its clock's buffer tree, from the
# clock port down, whose driver arrives nearest its target, counting half a
# picosecond a micron of distance as cost. A pin inside the tree, such as a
# clock gate's, can so move up as well as down.
proc apply_clock_schedule {block file} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach row [read_clock_schedule $file] {
    lassign $row pattern clock offset path
    set mean [mean_clock_arrival $clock slow]
    set target [expr {$mean + $offset}]
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "Clock $clock of the schedule has no port net"
    }
    set root [$port getNet]
    set trees [dict create]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set name [iterm_name $iterm]
        if {![string match $pattern $name]} continue
        if {[$iterm getNet] eq "NULL"} {
          error "Scheduled pin $name is on no net"
        }
        if {![dict exists $trees [$root getName]]} {
          dict set trees [$root getName] [clock_tree_nets $block $root]
        }
        set nets [dict get $trees [$root getName]]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_cost 1e9
        foreach entry $nets {
          lassign $entry net arrival
          set box [$net getTermBBox]
          set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) \
                             + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $micron}]
          set cost [expr {abs($arrival + 10.0 - $target) + 0.5 * $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
          }
        }
        if {$best eq ""} {
          error "No tree net of $clock for $name"
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "Scheduled %s on %s (target %.1f ps)" $name [$best getName] $target]
      }
    }
  }
}

# Write each scheduled pin with its offset, path and achieved arrival at both
# corners against the clock's mean register arrival
proc report_clock_schedule {file out} {
  set channel [open $out w]
  puts $channel [join {pin clock offset_ps path slow_arrival_ps slow_mean_ps slow_offset_ps fast_arrival_ps fast_mean_ps fast_offset_ps} \t]
  foreach row [read_clock_schedule $file] {
    lassign $row pattern clock offset path
    set means [dict create]
    lassign [::clock_arrival::measure $clock] clock_name clock_pins corner_means
    dict for {corner seconds} $corner_means {
      dict set means $corner [sta::time_sta_ui $seconds]
    }
    foreach name [scheduled_pins [ord::get_db_block] $pattern] {
      set fields [list $name $clock $offset $path]
      foreach corner {slow fast} {
        set arrival [clock_arrival_ps $name $corner]
        set mean [dict get $means $corner]
        lappend fields [format %.1f $arrival] [format %.1f $mean] [format %.1f [expr {$arrival - $mean}]]
      }
      puts $channel [join $fields \t]
    }
  }
  close $channel
  puts "Wrote $out"
}
