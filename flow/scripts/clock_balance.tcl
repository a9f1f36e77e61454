# Clock balancing procedures for a level with clock gates and partitions

# The nets of a buffer tree below a root net, each with its driver's arrival
# at the slow corner and its centre. The walk passes buffers only and skips
# instances whose names match the skip pattern.
proc buffer_tree_nets {block root {skip ""}} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [clock_arrival_ps [iterm_name $driver] slow]
      if {$arrival ne ""} {
        set box [$net getTermBBox]
        lappend nets [list $net $arrival \
          [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
          [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$skip ne "" && [string match $skip [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# The clock pins below a net, through buffers, that are not buffer inputs
proc buffer_tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The tree net whose driver arrives nearest a target at a point, counting
# a picosecond a micron of distance as cost, since each micron also loads
# the net. With a reach, nets farther than that are left out.
proc nearest_tree_net {nets target x y {reach 1e9}} {
  set best ""
  set best_cost 1e9
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $reach} continue
    set cost [expr {abs($arrival + 10.0 - $target) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Mean of a list
proc mean_of {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Move each clock gate of a tree up the tree, to the net whose arrival lets
# the registers behind it switch with the ungated ones. The tree builder
# hangs the gates at its leaves, so without this the gated registers come
# one gate and its subtree late.
proc balance_clock_gates {block root gate_pattern reach} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set nets [buffer_tree_nets $block $root]
  set tree [dict create]
  foreach entry $nets {
    dict set tree [[lindex $entry 0] getName] 1
  }

  # Gates on the tree, and the ungated registers' mean
  set gates {}
  set free {}
  foreach entry $nets {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match clkload* [$inst getName]]} continue
      if {[string match $gate_pattern $master]} {
        lappend gates $iterm
      } else {
        set arrival [clock_arrival_ps [iterm_name $iterm] slow]
        if {$arrival ne ""} {
          lappend free $arrival
        }
      }
    }
  }
  set free_mean [mean_of $free]
  puts [format "Ungated registers: %d, mean %.1f ps at the slow corner" [llength $free] $free_mean]

  # Each gate's target from the delay between its clock pin and its registers
  set moves {}
  foreach iterm $gates {
    set inst [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pin_arrival [clock_arrival_ps [iterm_name $iterm] slow]
    set arrivals {}
    foreach sink [buffer_tree_sinks $gated] {
      set arrival [clock_arrival_ps [iterm_name $sink] slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {$pin_arrival eq "" || ![llength $arrivals]} continue
    set target [expr {$free_mean - ([mean_of $arrivals] - $pin_arrival)}]
    lassign [$iterm getAvgXY] found x y
    set best [nearest_tree_net $nets $target [expr {$x / $micron}] [expr {$y / $micron}] $reach]
    if {$best ne ""} {
      lappend moves [list $iterm $best $target [mean_of $arrivals]]
    }
  }

  # Move them all, then time once
  set moved 0
  foreach move $moves {
    lassign $move iterm net target late
    if {[[$iterm getNet] getName] eq [$net getName]} continue
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  puts "Moved $moved of [llength $gates] clock gates up the tree"
}

# Delay a group of pins on one net by buffers at a point until the mean
# register arrival of a clock at the slow corner reaches a target
proc delay_pins {block pins clock target location name} {
  set cell $::env(CLOCK_DELAY_BUFFER)
  for {set count 0} {$count < 40} {incr count} {
    if {[mean_clock_arrival $clock slow] > $target - 8.0} break
    # The command appends a number to the name that it is given, so the
    # next buffer goes in front of the instance that it returns
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${name}_$count]
    set pins [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
  }
  puts [format "Delayed %s by %d buffers: mean %.1f ps at the slow corner" \
    $clock $count [mean_clock_arrival $clock slow]]
}

# Pad a clock pin with buffers until it arrives at a target at the slow corner
proc pad_pin_arrival {block name target} {
  set cell $::env(CLOCK_DELAY_BUFFER)
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  lassign [$iterm getAvgXY] found x y
  set step 20.0
  set count 0
  while {$count < 80} {
    set arrival [clock_arrival_ps $name slow]
    set gap [expr {$target - 8.0 - $arrival}]
    if {$gap <= 0} break
    # Fill three quarters of the gap a batch, since a chain's buffers come
    # out faster than the first ones measured
    set batch [expr {max(1, int(0.75 * $gap / $step))}]
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -location [list [expr {$x / $micron + 2.0}] [expr {$y / $micron}]] \
        -buffer_name [string map {/ _ [ _ ] _ \\ {}} $name]_pad_$count
      incr count
    }
    estimate_parasitics -placement
    set step [expr {max(5.0, ([clock_arrival_ps $name slow] - $arrival) / $batch)}]
  }
  puts [format "Padded %s with %d buffers: %.1f against %.1f ps at the slow corner" \
    $name $count [clock_arrival_ps $name slow] $target]
}

# Hang held clock pins that a schedule names on the tree, each behind a
# buffer of its own beside it, since an SRAM clock pin loads a net as much as
# fifty flip-flops. The buffer's input goes on the tree net whose arrival,
# with the buffer's delay, comes nearest the pin's target: the clock's mean
# register arrival at the slow corner plus the row's offset. The mean is
# measured before, since the pins would change it.
proc hang_scheduled_pins {block held file nets mean} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set hung {}
  foreach row [read_clock_schedule $file] {
    lassign $row pattern clock offset path
    set target [expr {$mean + $offset}]
    foreach pair $held {
      lassign $pair iterm net
      set name [iterm_name $iterm]
      if {![string match $pattern $name] || [$iterm getNet] ne "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set best [nearest_tree_net $nets [expr {$target - $::env(MACRO_CLOCK_BUFFER_DELAY)}] \
        [expr {$x / $micron}] [expr {$y / $micron}]]
      set buffer_name [string map {/ _ [ _ ] _ \\ {}} $name]_clock
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${buffer_name}_net]
      $pin_net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $pin_net
      $iterm connect $pin_net
      lappend hung $iterm
      puts [format "Scheduled %s behind %s on %s (target %.1f ps)" $name $buffer_name [$best getName] $target]
    }
  }
  return $hung
}

# Drive a pin from its buffer through repeaters spaced at most max_wire um
# apart on the straight line between them, in place of any that an earlier
# move left. The stage's clock net repair is not run again for this: run on
# every clock net after each move, it stacked four more repeaters on one leaf
# branch of the state controller, 80 ps later (trial S, runs/top_clock.rst).
proc chain_to_pin {block buffer pin_name max_wire pass_tag} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set out_net [[$buffer findITerm Y] getNet]
  # Take out the repeaters between the buffer and the pin, the clock net
  # repair's or an earlier move's
  set net [$iterm getNet]
  if {$net ne $out_net} {
    $iterm disconnect
    $iterm connect $out_net
    while {$net ne "NULL" && $net ne $out_net} {
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set above [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $above
    }
  }
  lassign [[$buffer findITerm Y] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
  set count [expr {int($distance / $max_wire)}]
  set net $out_net
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    set rep [odb::dbInst_create $block $master [$buffer getName]_rep_${pass_tag}$k]
    $rep setLocation [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]
    $rep setPlacementStatus PLACED
    set rep_net [odb::dbNet_create $block [$buffer getName]_rep_${pass_tag}${k}_net]
    $rep_net setSigType CLOCK
    [$rep findITerm A] connect $net
    [$rep findITerm Y] connect $rep_net
    set net $rep_net
  }
  if {$count} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Measure each scheduled pin again on the finished tree and move the input of
# its buffer up the tree, one net a pass, while the pin arrives later than its
# target plus a tolerance at the slow corner, or less than a margin ahead of
# the registers' mean at the fast one. The first choice counts neither the
# wire from the tree net to the buffer nor the load that it adds, and the
# pins came out 35 to 100 ps later than their targets (run 40's tree stage).
# A moved buffer goes beside the driver of its new net, so that the net's
# other sinks keep their wire, and the long wire is on its own output, which
# the clock net repair then buffers.
proc correct_scheduled_pins {block file tolerance fast_margin passes} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set pins {}
  foreach row [read_clock_schedule $file] {
    lassign $row pattern clock offset path
    foreach name [scheduled_pins $block $pattern] {
      lappend pins [list $name $offset]
    }
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved 0
    set mean [mean_clock_arrival clk_core slow]
    set fast_mean [mean_clock_arrival clk_core fast]
    # Measure every pin before any moves, since a moved net has no wire
    # until the parasitics are estimated again
    set late {}
    foreach entry $pins {
      lassign $entry name offset
      set target [expr {$mean + $offset}]
      set arrival [clock_arrival_ps $name slow]
      set fast_arrival [clock_arrival_ps $name fast]
      if {$arrival eq "" || $fast_arrival eq ""} {
        error "Scheduled pin $name has no clock arrival"
      }
      if {$arrival > $target + $tolerance || $fast_arrival > $fast_mean - $fast_margin} {
        lappend late [list $name $target $arrival]
      }
    }
    foreach entry $late {
      lassign $entry name target arrival
      set buffer_name [string map {/ _ [ _ ] _ \\ {}} $name]_clock
      set buffer [$block findInst $buffer_name]
      if {$buffer eq "NULL"} {
        error "Scheduled pin $name has no buffer $buffer_name"
      }
      set input [$buffer findITerm A]
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        puts [format "Pass %d: %s at %.1f ps (target %.1f) has no buffer above %s" $pass $name $arrival $target \
          [$net getName]]
        continue
      }
      set parent [[$driver_inst findITerm A] getNet]
      if {$parent eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      $input disconnect
      $input connect $parent
      $buffer setLocation [expr {int($x + 2 * $micron)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      chain_to_pin $block $buffer $name $::env(CLOCK_MAX_WIRE) ${pass}_
      incr moved
      puts [format "Pass %d: %s at %.1f ps (target %.1f): %s moved from %s to %s" $pass $name $arrival $target \
        $buffer_name [$net getName] [$parent getName]]
    }
    if {!$moved} break
    global_connect
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival clk_core slow]
  set fast_mean [mean_clock_arrival clk_core fast]
  foreach entry $pins {
    lassign $entry name offset
    puts [format "Scheduled pin %s: %.1f ps at the slow corner (target %.1f), %.1f ps at the fast (mean %.1f)" \
      $name [clock_arrival_ps $name slow] [expr {$mean + $offset}] [clock_arrival_ps $name fast] $fast_mean]
  }
}

# Give each held pin that a pattern matches a buffer of its own at the driver
# of its former net, so that the net's other loads and wire stay off it
proc hang_behind_buffer {block held pattern} {
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  foreach pair $held {
    lassign $pair iterm net
    set name [iterm_name $iterm]
    if {![string match $pattern $name] || [$iterm getNet] ne "NULL"} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set buffer_name [string map {/ _ [ _ ] _ \\ {}} $name]_clock
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${buffer_name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    puts "Hung $name behind $buffer_name on [$net getName]"
  }
}

# Print a clock's earliest, mean and latest register arrival at each corner
proc report_clock_spread {clock label} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner [dict keys $means] {
    set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    puts [format "%s: %s registers at %s: earliest %.1f, mean %.1f, latest %.1f ps" $label $clock $corner \
      [tcl::mathfunc::min {*}$times] [mean_of $times] [tcl::mathfunc::max {*}$times]]
  }
}

# Pad an input pin with buffers until a measure of how early it is, at the
# slow and the fast corner ({slow fast} in ps from a command), balances
# between the corners. A chain of small buffers speeds up at the fast corner
# more than the trees it is matched to, so matching the slow corner alone left
# 60 to 100 ps at the fast one.
proc pad_to_balance {block name measure} {
  set cell $::env(CLOCK_DELAY_BUFFER)
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  lassign [$iterm getAvgXY] found x y
  set step 15.0
  set count 0
  while {$count < 80} {
    lassign [{*}$measure] early_slow early_fast
    set gap [expr {($early_slow + $early_fast) / 2.0}]
    if {$gap <= $step / 2.0} break
    set batch [expr {max(1, int(0.75 * $gap / $step))}]
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -location [list [expr {$x / $micron + 2.0}] [expr {$y / $micron}]] \
        -buffer_name [string map {/ _ [ _ ] _ \\ {}} $name]_pad_$count
      incr count
    }
    estimate_parasitics -placement
    lassign [{*}$measure] after_slow after_fast
    set step [expr {max(3.0, ($gap - ($after_slow + $after_fast) / 2.0) / $batch)}]
  }
  lassign [{*}$measure] early_slow early_fast
  puts [format "Padded %s with %d buffers: %.1f ps early at the slow corner, %.1f ps at the fast" \
    $name $count $early_slow $early_fast]
}

# How early the hclk multiplexer passes scan_clk against the arrival that
# puts the hclk registers with the clk_core ones, at each corner
proc hclk_scan_early {core_mux hclk_mux below} {
  set early {}
  foreach corner {slow fast} {
    lassign [dict get $below $corner] core_below hclk_below
    lappend early [expr {[clock_arrival_ps $core_mux/Y $corner] + $core_below - $hclk_below \
      - [clock_arrival_ps $hclk_mux/Y $corner]}]
  }
  return $early
}

# How early a lane's clk_rif pin takes scan_clk against its clk_core pin
proc rif_scan_early {lane} {
  set early {}
  foreach corner {slow fast} {
    lappend early [expr {[clock_arrival_ps $lane/clk_core $corner] - [clock_arrival_ps $lane/clk_rif $corner]}]
  }
  return $early
}

# Delay scan_clk into the multiplexers of hclk and of each lane's clk_rif, so
# that mode shift clocks the trees as mode func does: the hclk registers with
# the clk_core registers, and each lane's clk_rif pin with its clk_core pin.
# The trees are built for the functional clocks, whose ports enter at
# different edges, so without this the hclk registers took scan_clk 580 ps
# ahead of the clk_core ones and broke hold across the bridge.
proc align_scan_clock {block core_mux hclk_mux rif_mux_pattern} {
  set below [dict create]
  foreach corner {slow fast} {
    dict set below $corner [list \
      [expr {[mean_clock_arrival clk_core $corner] - [clock_arrival_ps $core_mux/Y $corner]}] \
      [expr {[mean_clock_arrival hclk $corner] - [clock_arrival_ps $hclk_mux/Y $corner]}]]
  }

  # Time mode shift: the multiplexers pass scan_clk
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  estimate_parasitics -placement

  lassign [hclk_scan_early $core_mux $hclk_mux $below] early_slow early_fast
  puts [format "hclk multiplexer: scan_clk %.1f ps early at the slow corner, %.1f ps at the fast" $early_slow $early_fast]
  pad_to_balance $block $hclk_mux/B1 [list hclk_scan_early $core_mux $hclk_mux $below]

  foreach name [scheduled_pins $block u_lane*/clk_rif] {
    set lane [file dirname $name]
    set mux [string map [list * [string range $lane 6 end]] $rif_mux_pattern]
    lassign [rif_scan_early $lane] early_slow early_fast
    puts [format "%s clk_rif: scan_clk %.1f ps early at the slow corner, %.1f ps at the fast" $lane $early_slow $early_fast]
    pad_to_balance $block $mux/B1 [list rif_scan_early $lane]
  }

  # Back to mode func
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
}

# Upsize the driver of every clock net whose register or macro clock pins see
# more slew than a limit at the slow corner. Gates moved up the tree, and the
# gates that drive their registers directly, left ten correlator registers at
# 81.9 ps against sign-off's 60 ps at the typical corner.
proc repair_clock_slew {limit} {
  set larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
    ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      dict set drivers [[$net getFirstOutput] getInst] 1
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      set name [[$inst getMaster] getName]
      if {[dict exists $larger $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $name]]
        incr resized
      }
    }
    puts "Clock slew pass $pass: [dict size $drivers] drivers over $limit ps, $resized upsized"
    if {!$resized} break
    estimate_parasitics -placement
  }
}
