# Procedures that the ECO stage's sessions share (eco.tcl, eco_route.tcl)

# Extract a saved database in a session of its own
proc eco_extract {odb spef} {
  exec env EXTRACT_ODB=$::env(STAGE_DIR)/$odb EXTRACT_SPEF=$::env(STAGE_DIR)/$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    $::env(PROJECT_SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr
}

# Read a database's extracted wires again (read_wires in load.tcl). A
# session that times with them reads them at load_stage, before the SDC.
proc eco_read_spef {spef} {
  if {$spef eq "estimate"} {
    estimate_wires
  } else {
    read_wires $spef
  }
}

# Wires of a database that is not routed yet, for the ECO stage on the
# global route: the placement estimate, with clock wires on M5 as the tree
# stage estimates them. The resizer then takes the changed nets from the same
# estimate.
proc estimate_wires {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
proc report_worst {label} {
  puts [format "ECO %s: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $label \
    [worst slow max] [worst fast min] [worst slow min]]
}
# The count worst setup endpoints at SS, with their startpoints
proc eco_worst_paths {label count} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                      -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
    puts [format "ECO %s, worst setup: %.1f ps from %s to %s" $label {*}$end]
  }
}

# The instance of a pin named as the router prints it, escapes or not
proc eco_find_inst {block name} {
  foreach candidate [list $name [string map {\\ ""} $name] \
                       [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set bare [string map {\\ ""} $name]
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $bare} {
      return $inst
    }
  }
  return NULL
}

# The detailed router's first pass cuts the die into workers of seven
# global-routing cells. A worker whose box takes in a sliver of a pin's shape
# but none of its access points stops the router (DRT-1231; run 29: the SE
# pin of u_correlator/g_lane[7].u_lane/even_word[10]$_DFF_P_, whose M2 bar
# crossed the worker edge at x = 103.740 um by 11 nm, with both access
# points beyond it). The instance moves along its row, by the fewest sites
# to a free place where none of its pins crosses a worker edge, and its nets
# are routed again.
proc eco_worker_edges {values span} {
  set edges {}
  for {set i 0} {$i < [llength $values]} {incr i $span} {
    lappend edges [lindex $values $i]
  }
  return $edges
}
proc eco_crosses {edges low high} {
  foreach edge $edges {
    if {$edge > $low && $edge < $high} {
      return 1
    }
  }
  return 0
}
proc eco_clear_worker_edge {block inst} {
  set grid [$block getGCellGrid]
  set xedges [eco_worker_edges [$grid getGridX] 7]
  set yedges [eco_worker_edges [$grid getGridY] 7]
  set site [[[$inst getMaster] getSite] getWidth]
  lassign [$inst getLocation] x0 y0
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  # Neighbours in the same row, and the row's extent
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend taken [list [$obox xMin] [$obox xMax]]
    }
  }
  set row_low 0
  set row_high 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] <= [$box yMin] && [$rbox yMax] >= [$box yMax] &&
        [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
      set row_low [$rbox xMin]
      set row_high [$rbox xMax]
    }
  }
  for {set k 1} {$k <= 40} {incr k} {
    foreach sign {1 -1} {
      set dx [expr {$sign * $k * $site}]
      set low [expr {[$box xMin] + $dx}]
      set high [expr {$low + $width}]
      if {$low < $row_low || $high > $row_high} continue
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set clear 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pbox [$iterm getBBox]
        if {[eco_crosses $xedges [expr {[$pbox xMin] + $dx}] [expr {[$pbox xMax] + $dx}]] ||
            [eco_crosses $yedges [$pbox yMin] [$pbox yMax]]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      $inst setLocation [expr {$x0 + $dx}] $y0
      return $dx
    }
  }
  return ""
}

# Pins whose shape ends, on one side, in an M2 bar that reaches past the
# pin's first via (V1): the stretch from the bar's end to the via's far edge
# holds no access point. Where a global-routing cell's edge, which can be a
# routing worker's edge, falls in that stretch, a worker takes in a piece of
# the pin without its access point and stops the router (DRT-1231). The
# ECO routes of runs 29 and 30 stopped so on three SE pins of SDFHx1 scan
# registers, each with a cell edge 5 to 23 nm from the bar's end. Returns, for
# each master pin named in the list, its stretches as {xlow xhigh} in the
# master's frame.
proc eco_bare_ends {master term_name} {
  set mterm [$master findMTerm $term_name]
  if {$mterm eq "NULL"} {
    return {}
  }
  set m2 {}
  set vias {}
  set low 1000000000
  set high -1000000000
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
      if {$layer eq "M2"} {
        lappend m2 [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "V1"} {
        lappend vias [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ends {}
  if {![llength $vias]} {
    return {}
  }
  set via_lows [lsort -integer [lmap v $vias {lindex $v 0}]]
  set via_highs [lsort -integer [lmap v $vias {lindex $v 1}]]
  foreach bar $m2 {
    lassign $bar bar_low bar_high
    if {$bar_low == $low && $bar_low < [lindex $via_lows 0]} {
      # the first via's far edge
      set far [lindex [lsort -integer [lmap v $vias {expr {[lindex $v 0] == [lindex $via_lows 0] ? [lindex $v 1] : 1000000000}}]] 0]
      lappend ends [list $bar_low $far]
    }
    if {$bar_high == $high && $bar_high > [lindex $via_highs end]} {
      set far [lindex [lsort -integer -decreasing [lmap v $vias {expr {[lindex $v 1] == [lindex $via_highs end] ? [lindex $v 0] : -1000000000}}]] 0]
      lappend ends [list $far $bar_high]
    }
  }
  return $ends
}

# The stretches of an instance's pin in the die's frame, x only
proc eco_inst_bare_ends {inst ends} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set orient [$inst getOrient]
  set out {}
  foreach end $ends {
    lassign $end a b
    if {$orient in {MY R180}} {
      set out [linsert $out end [list [expr {[$box xMin] + $width - $b}] [expr {[$box xMin] + $width - $a}]]]
    } else {
      lappend out [list [expr {[$box xMin] + $a}] [expr {[$box xMin] + $b}]]
    }
  }
  return $out
}

# Move every placed instance whose bare pin end holds a global-routing cell
# edge by the fewest sites to a free place where none does
proc eco_clear_bare_ends {block pins} {
  set xs [[$block getGCellGrid] getGridX]
  set rows {}
  set ends_of [dict create]
  set moved 0
  set stuck 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    set ends {}
    foreach pin $pins {
      lassign [split $pin /] mname tname
      if {[string match $mname [$master getName]]} {
        set key [$master getName]/$tname
        if {![dict exists $ends_of $key]} {
          dict set ends_of $key [eco_bare_ends $master $tname]
        }
        lappend ends {*}[dict get $ends_of $key]
      }
    }
    if {![llength $ends]} continue
    set hit 0
    foreach span [eco_inst_bare_ends $inst $ends] {
      if {[eco_crosses $xs [expr {[lindex $span 0] - 1}] [expr {[lindex $span 1] + 1}]]} {
        set hit 1
      }
    }
    if {!$hit} continue
    lappend candidates [list $inst $ends]
  }
  if {![info exists candidates]} {
    return [list 0 0]
  }
  # Occupied spans of each row, by the row's lower edge
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach candidate $candidates {
    lassign $candidate inst ends
    set box [$inst getBBox]
    set site [[[$inst getMaster] getSite] getWidth]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_box ""
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
        set row_box $rbox
      }
    }
    set done 0
    for {set k 1} {$k <= 40 && !$done && $row_box ne ""} {incr k} {
      foreach sign {1 -1} {
        set dx [expr {$sign * $k * $site}]
        set low [expr {[$box xMin] + $dx}]
        set high [expr {$low + $width}]
        if {$low < [$row_box xMin] || $high > [$row_box xMax]} continue
        set free 1
        foreach span [dict get $rows [$box yMin]] {
          if {[lindex $span 2] ne $inst && [lindex $span 0] < $high && [lindex $span 1] > $low} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set clear 1
        foreach span [eco_inst_bare_ends $inst $ends] {
          if {[eco_crosses $xs [expr {[lindex $span 0] + $dx - 1}] [expr {[lindex $span 1] + $dx + 1}]]} {
            set clear 0
          }
        }
        if {!$clear} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] $y
        # the row's record follows the move
        set spans {}
        foreach span [dict get $rows [$box yMin]] {
          if {[lindex $span 2] eq $inst} {
            set span [list $low $high $inst]
          }
          lappend spans $span
        }
        dict set rows [$box yMin] $spans
        incr moved
        set done 1
        break
      }
    }
    if {!$done} {
      puts "ECO bare ends: [$inst getName] finds no free place and stays"
      incr stuck
    }
  }
  return [list $moved $stuck]
}

# Mode shift: scan_clk reaches each lane's clk_rif multiplexer through a chain
# of pads (CLOCK_DELAY_BUFFER) that the tree stage added on placement
# estimates, until the lane's clk_rif pin arrived with its clk_core pin
# (align_scan_clock in clock_balance.tcl). On the routed wires of top run 37
# the clk_rif pins arrived 167.6 to 235.4 ps after the clk_core pins at SS
# and 84.2 to 112.3 ps at FF, against the 40 ps that the lanes allow, and
# flat timing missed hold in mode shift by 216.2 ps at SS inside the lanes
# (clk_core registers into clk_rif registers). For each lane this takes out
# the pads nearest the multiplexer, as many as bring the pins' arrivals
# closest together at the worse of the two corners, judged on the session's
# extracted wires: the arrival that k pads take off is the arrival at the
# multiplexer's input less the arrival at the input of the k-th pad from it,
# where the input is joined once they are gone. The input net loses its
# wires, so that the ECO routes it again. Needs the shift SDC (scan_clk
# through the multiplexers) and clock_schedule.tcl. Returns the number of
# pads removed, or with plan_only the pads to remove as a list of lane and
# count pairs, with nothing removed (eco_unpad_plan.tcl).
proc eco_unpad_rif_scan_clock {block mux_pattern cell {plan_only 0}} {
  set removed 0
  set plan {}
  for {set lane 0} {[$block findInst u_lane$lane] ne "NULL"} {incr lane} {
    lassign [eco_rif_pad_chain $block $mux_pattern $cell $lane] mux pads
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr {[clock_arrival_ps u_lane$lane/clk_rif $corner] \
                             - [clock_arrival_ps u_lane$lane/clk_core $corner]}]
    }
    set b1_name "[$mux getName]/B1"
    set best_k 0
    set best_worst [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
    set best_after $offsets
    for {set k 1} {$k <= [llength $pads]} {incr k} {
      set input "[[lindex $pads [expr {$k - 1}]] getName]/A"
      set after {}
      foreach corner {slow fast} offset $offsets {
        lappend after [expr {$offset - ([clock_arrival_ps $b1_name $corner] - [clock_arrival_ps $input $corner])}]
      }
      set worst [expr {max(abs([lindex $after 0]), abs([lindex $after 1]))}]
      if {$worst < $best_worst} {
        set best_k $k
        set best_worst $worst
        set best_after $after
      }
    }
    puts [format "ECO unpad: u_lane%d clk_rif - clk_core %.1f ps (slow), %.1f ps (fast); %d pads, %d to remove, %.1f ps (slow), %.1f ps (fast) expected" \
      $lane {*}$offsets [llength $pads] $best_k {*}$best_after]
    lappend plan $lane $best_k
    if {$plan_only || !$best_k} continue
    incr removed [eco_remove_rif_pads $block $mux_pattern $cell $lane $best_k]
  }
  if {$plan_only} {
    return $plan
  }
  return $removed
}

# The chain of pads (CLOCK_DELAY_BUFFER cells named *_pad_*) that drives
# the B1 input of a lane's clk_rif multiplexer, nearest the multiplexer
# first. Returns {multiplexer pads}.
proc eco_rif_pad_chain {block mux_pattern cell lane} {
  set mux_pattern [string map {\\ ""} $mux_pattern]
  set mux_name [string map [list * $lane] $mux_pattern]
  set mux [eco_find_inst $block $mux_name]
  if {$mux eq "NULL"} {
    error "ECO unpad: no multiplexer $mux_name for u_lane$lane"
  }
  set pads {}
  set net [[$mux findITerm B1] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *_pad_* [$inst getName]] || [[$inst getMaster] getName] ne $cell} break
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $mux $pads]
}

# Remove the k pads nearest a lane's clk_rif multiplexer and join its B1
# input to the net ahead of them, which loses its wires so that the ECO
# routes it again. Returns the number removed.
proc eco_remove_rif_pads {block mux_pattern cell lane k} {
  lassign [eco_rif_pad_chain $block $mux_pattern $cell $lane] mux pads
  if {$k > [llength $pads]} {
    error "ECO unpad: u_lane$lane has [llength $pads] pads, $k to remove"
  }
  if {!$k} {
    return 0
  }
  set b1 [$mux findITerm B1]
  set keep [[[lindex $pads [expr {$k - 1}]] findITerm A] getNet]
  set nets {}
  foreach pad [lrange $pads 0 [expr {$k - 1}]] {
    lappend nets [[$pad findITerm Y] getNet]
  }
  $b1 disconnect
  foreach pad [lrange $pads 0 [expr {$k - 1}]] {
    odb::dbInst_destroy $pad
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $b1 connect $keep
  if {[$keep getWire] ne "NULL"} {
    odb::dbWire_destroy [$keep getWire]
  }
  return $k
}

# Guides for the signal nets that the incremental global route leaves
# without any. In run 38 the shift clock ECO's incremental route gave none
# to four of its 302 new nets, each from a hold buffer's output to a scan
# register's SI pin about 3 um away ("rerouting 0 nets" when touched again),
# and the route from guides left them open. Each such net gets guides like
# those that the global router draws for its neighbours: M1 to M3 over each
# pin's global-routing cell, and M2 and M3 over the box of all of them. A net
# with a port is an error. Returns the number of nets guided.
proc eco_guide_bare_nets {block} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]]} continue
    if {[llength [$net getBTerms]]} {
      error "ECO guides: [$net getName] has no guides and a port"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO guides: [$net getName] has no driver"
    }
    # Each pin's gcell gets guides from M1 to M3, and the box over all of them
    # guides on M2 and M3. Run 40's shift clock ECO met a net of a driver and
    # two loads without guides, which the two-pin form stopped on.
    set span {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "ECO guides: no shape for a pin of [$net getName]"
      }
      set x0 [lindex $xs [expr {[lsearch -bisect -integer $xs $x] }]]
      set y0 [lindex $ys [expr {[lsearch -bisect -integer $ys $y] }]]
      set i [lsearch -exact -integer $xs $x0]
      set j [lsearch -exact -integer $ys $y0]
      set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
      set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
      set g [odb::dbGuide_create $net $m1 $m2 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $g setIsConnectedToTerm 1
      set g [odb::dbGuide_create $net $m2 $m3 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $g setIsConnectedToTerm 1
      if {![llength $span]} {
        set span [list $x0 $y0 $x1 $y1]
      } else {
        lassign $span sx0 sy0 sx1 sy1
        set span [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}]]
      }
    }
    odb::dbGuide_create $net $m2 $m3 [odb::new_Rect {*}$span] 0
    odb::dbGuide_create $net $m3 $m3 [odb::new_Rect {*}$span] 0
    set loads [lmap iterm $iterms {expr {$iterm eq $driver ? [continue] : [[$iterm getInst] getName]}}]
    puts "ECO guides: [$net getName] from [[$driver getInst] getName] to [join $loads {, }]"
    incr guided
  }
  return $guided
}

# Clock tree edits shared by the ECO stage (eco.tcl) and its route
# session (eco_route.tcl); they need clock_balance.tcl and clock_schedule.tcl

# The clock tree's nets with their arrivals, and the leaves among them
proc tree_nets {block} {
  return [buffer_tree_nets $block [$block findNet $::env(CLOCK_ROOT_NET)]]
}
proc leaf_nets {nets} {
  set leaves {}
  foreach entry $nets {
    set buffers 0
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {!$buffers} {
      lappend leaves $entry
    }
  }
  return $leaves
}

# Move a register's clock pin to another net; returns the old net
proc move_clock {inst net} {
  set clock [$inst findITerm CLK]
  set old [$clock getNet]
  $clock disconnect
  $clock connect $net
  dict set ::moved_nets [$old getName] 1
  dict set ::moved_nets [$net getName] 1
  return $old
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]]
}

# A delay buffer between a register's clock pin and its net, beside the
# register, made in the database as the tree stage hangs its pins: the
# resizer's insert_buffer refuses to run after the clock moves above, which
# change nets outside it (EST-0104). Steps 2 and 4 use it.
proc pad_clock_pin {block inst x y tag} {
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set name [string map {/ _ [ _ ] _ \\ {} $ _} [$inst getName]]_$tag
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int(($x + 2.0) * $::micron)}] [expr {int($y * $::micron)}]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  $clock disconnect
  [$buffer findITerm Y] connect $pin_net
  $clock connect $pin_net
  dict set ::moved_nets [$net getName] 1
  dict set ::moved_nets ${name}_net 1
  return $buffer
}
proc unpad_clock_pin {inst buffer} {
  set clock [$inst findITerm CLK]
  set pin_net [$clock getNet]
  set pin_name [$pin_net getName]
  set net [[$buffer findITerm A] getNet]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $pin_net
  $clock connect $net
  dict unset ::moved_nets $pin_name
}
# The registers on the port paths of ECO_PORT_CLOCK, to its mean register
# arrival. Sign-off holds the registers on the port paths of each clock
# within its port skew bar of the mean register arrival, at every corner.
# Which registers those are follows the netlist and the scan chains' ends,
# so they are found on the paths (eco_port_registers). One more than
# ECO_PORT_TOLERANCE (ps) from the mean at either corner moves to the leaf
# net within ECO_SKEW_REACH that brings it nearest the mean, and one still
# early by more than that at the slow corner takes delay buffers on its
# clock pin, named with tag, until it is within it. Needs ::micron and
# ::moved_nets. Returns the number of registers moved or padded.
proc port_offsets {name means} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_arrival_ps $name/CLK $corner] - [dict get $means $corner]}]
  }
  return $offsets
}
proc port_off {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
proc eco_port_skew {block leaves tag} {
  set changed 0
  set port_clock $::env(ECO_PORT_CLOCK)
  set port_tolerance $::env(ECO_PORT_TOLERANCE)
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival $port_clock $corner]
  }
  set port_registers [eco_port_registers $port_clock]
  puts [format "ECO port registers: %d on the port paths of %s, mean register arrival %.1f ps (slow), %.1f ps (fast)" \
    [llength $port_registers] $port_clock [dict get $means slow] [dict get $means fast]]
  foreach name $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      error "ECO port registers: no register $name with a CLK pin"
    }
    set offsets [port_offsets $name $means]
    if {[port_off $offsets] <= $port_tolerance} {
      puts [format "ECO port registers: %s stays, %+.1f / %+.1f ps from the mean (slow / fast)" $name {*}$offsets]
      continue
    }
    set moved_here 0
    lassign [inst_xy $inst] x y
    set best [nearest_tree_net $leaves [expr {[dict get $means slow] - 10.0}] $x $y $::env(ECO_SKEW_REACH)]
    if {$best ne "" && $best ne [[$inst findITerm CLK] getNet]} {
      set old [move_clock $inst $best]
      set moved [port_offsets $name $means]
      if {[port_off $moved] >= [port_off $offsets]} {
        move_clock $inst $old
      } else {
        puts [format "ECO port registers: %s to %s, %+.1f / %+.1f -> %+.1f / %+.1f ps" $name [$best getName] \
          {*}$offsets {*}$moved]
        set offsets $moved
        set moved_here 1
      }
    }
    # A buffer that takes the register farther from the mean than it was
    # comes out again
    set count 0
    while {[lindex $offsets 0] < -$port_tolerance && $count < 10} {
      set buffer [pad_clock_pin $block $inst $x $y ${tag}_$count]
      set padded [port_offsets $name $means]
      if {[port_off $padded] >= [port_off $offsets]} {
        unpad_clock_pin $inst $buffer
        break
      }
      incr count
      set offsets $padded
    }
    if {$count} {
      puts [format "ECO port registers: %s behind %d delay buffers, %+.1f / %+.1f ps" $name $count {*}$offsets]
    }
    if {$moved_here || $count} {
      incr changed
    }
    if {[port_off $offsets] > $port_tolerance} {
      puts [format "ECO port registers: %s left %+.1f / %+.1f ps from the mean" $name {*}$offsets]
    }
  }
  return $changed
}

# The registers on the port paths of a clock in mode func: the registers
# that capture a timed path from an input port and those that launch a timed
# path to an output port, of the ports with a delay against the clock (the
# reset inputs, bounded by set_max_delay alone, have none).
# scan_en is held at 0 while they are found, as in sign-off's mode func,
# where the flow's sessions leave it free (FLOW_SCAN_FREE). The SRAMs and
# the lanes are macros, not registers, and are left out. Returns the
# instance names as the database spells them, sorted.
proc eco_port_registers {clock} {
  set held 0
  if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set held 1
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint_clock]
    if {$launch eq "" || $launch eq "NULL" || [get_name $launch] ne $clock} continue
    if {[get_name [get_property $path_end endpoint_clock]] ne $clock} continue
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
      set cell [get_cells -of_objects $pin]
      if {![dict exists $registers [get_full_name $cell]]} continue
      set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
      if {![llength $clock_pins]} continue
      set ends [find_timing_paths -path_delay max -from $clock_pins -to $port -group_path_count 1]
      if {![llength $ends]} continue
      if {[get_name [get_property [lindex $ends 0] startpoint_clock]] ne $clock} continue
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  if {$held} {
    unset_case_analysis [get_ports scan_en]
  }
  return [lsort [dict keys $names]]
}

# Time a saved database on its extracted wires at every corner
proc eco_route_timing {odb name label} {
  eco_extract $odb $name.spef
  eco_read_spef $::env(STAGE_DIR)/$name.spef
  report_worst $label
  eco_worst_paths $label 10
}

# Repair after a route from guides, in the router's own session, with
# stage's route saved as ${stage}_drt.odb and timed on its extracted wires
# (eco_route_timing). A route from guides draws every wire anew, so the
# slack of the paths that a stage closed before its route moves: run 32's
# route left setup at -83.0 ps at SS (u_state_ctrl/ahb_read into read_slot,
# its long wires) against +4.0 ps before routing. Where the setup repair is
# on (ECO_ROUTE_SETUP_REPAIR=1), slew, setup and hold are repaired on the
# extracted wires in the router's own session, whose second route then
# takes only the changed nets. Run 33 did so, without the incremental global
# route that now frames the repair: the repair reached -28.2 ps before
# routing (8 cells added, 23 resized), and the second route reached 0
# violations and then crashed in its connectivity check, on nets of cells
# that the legalization had moved, whose guides were the old ones. Run 36
# framed it with the incremental global route: the second route finished
# with 0 violations, but setup stayed at -41.0 ps, since the repair had seen
# the changed nets without wires (eco_read_spef) and reported +20.7 ps. The
# changed nets now take the placement estimate, and the repair keeps
# ECO_ROUTE_SETUP_MARGIN (ps) for the difference between that estimate and
# their routes (run 37: +19.2 ps after the repair, +14.5 ps after the second
# route). Otherwise only hold is repaired, as the detailed route stage does
# (run 32). With ECO_ROUTE_REPAIR_ROUNDS above 1, the repair and the route
# of the changed nets are made again, up to that many times, while the
# routed database misses setup, hold or the slew margin. The stage's
# database is ${stage}.odb, with its extracted wires in ${stage}.spef,
# either way.
proc eco_route_repair {stage args} {
  set route_args $args
  set block [ord::get_db_block]
  set setup_repair [expr {[info exists ::env(ECO_ROUTE_SETUP_REPAIR)] && $::env(ECO_ROUTE_SETUP_REPAIR)}]
  set setup_margin $::env(ECO_ROUTE_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set rounds [expr {[info exists ::env(ECO_ROUTE_REPAIR_ROUNDS)] ? $::env(ECO_ROUTE_REPAIR_ROUNDS) : 1}]
  # With ECO_ROUTE_PORT_SKEW = 1, the port registers of ECO_PORT_CLOCK are
  # brought to its mean register arrival on the routed wires in the first
  # round (eco_port_skew), as the ECO stage brings them on its own wires
  set port_skew [expr {[info exists ::env(ECO_ROUTE_PORT_SKEW)] && $::env(ECO_ROUTE_PORT_SKEW)}]
  # With ECO_ROUTE_UNPAD = 1, the scan_clk pads ahead of the lanes' clk_rif
  # multiplexers are judged on this route's extracted wires in a session of
  # its own with the shift SDC (eco_unpad_plan.tcl), and come out in the
  # first round, so that this session's router routes the joined nets
  set unpads 0
  if {[info exists ::env(ECO_ROUTE_UNPAD)] && $::env(ECO_ROUTE_UNPAD)} {
    set plan_file $::env(STAGE_DIR)/${stage}_unpad.txt
    file delete -force $plan_file
    exec env UNPAD_ODB=$::env(STAGE_DIR)/${stage}_drt.odb UNPAD_SPEF=$::env(STAGE_DIR)/${stage}_drt.spef \
      UNPAD_SDC=$::env(SHIFT_SDC_FILE) UNPAD_PLAN=$plan_file \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit \
      $::env(PROJECT_SCRIPTS)/eco_unpad_plan.tcl >@ stdout 2>@ stderr
    set file [open $plan_file]
    set plan [string trim [read $file]]
    close $file
    foreach {lane count} $plan {
      if {![string is integer -strict $lane] || ![string is integer -strict $count]} {
        error "ECO route repair: unreadable unpad plan line '$lane $count' in $plan_file"
      }
      incr unpads $count
    }
    puts "ECO route repair: $unpads scan_clk pads to remove ($plan)"
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # Slew counts too, against the margin that the repair keeps: a pin within
    # ECO_SLEW_MARGIN (percent) of its limit on the flow's extraction may pass
    # it on sign-off's, which is made after fill
    set slew_room [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    puts [format "ECO route repair, round %d: the worst pin keeps %.1f%% of its slew limit" $round $slew_room]
    set unpad [expr {$round == 1 && $unpads > 0}]
    set skew [expr {$round == 1 && $port_skew}]
    set need [expr {!((!$setup_repair || ([worst slow max] >= 0 && $slew_room >= $::env(ECO_SLEW_MARGIN)))
                      && [worst fast min] >= $hold_margin)}]
    if {!$need && !$unpad && !$skew} {
      puts "ECO route repair, round $round: nothing to repair"
      if {$round == 1} {
        save_stage ${stage}.odb
        file copy -force $::env(STAGE_DIR)/${stage}_drt.spef $::env(STAGE_DIR)/${stage}.spef
      }
      return
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set before [$inst getName] [[$inst getMaster] getName]
      }
    }
    set count [llength [$block getInsts]]
    set incremental [expr {$setup_repair || $unpad || $skew}]
    if {$incremental} {
      global_route -start_incremental
    }
    set edits 0
    set ::moved_nets [dict create]
    if {$unpad} {
      set removed 0
      foreach {lane k} $plan {
        incr removed [eco_remove_rif_pads $block $::env(RIF_MUX) $::env(CLOCK_DELAY_BUFFER) $lane $k]
      }
      puts "ECO route repair: $removed scan_clk pads removed"
      incr edits $removed
    }
    if {$skew} {
      # The port registers on the routed wires (eco_port_skew); the clock
      # nets that gain or lose a pin lose their wires
      set ::micron [expr {double([$block getDbUnitsPerMicron])}]
      set ported [eco_port_skew $block [leaf_nets [tree_nets $block]] port_route]
      puts "ECO route repair: $ported port registers moved or padded"
      incr edits $ported
      foreach name [dict keys $::moved_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    if {$edits} {
      # The changed nets take the placement estimate, every other net its
      # extracted wires
      eco_read_spef $::env(STAGE_DIR)/${stage}_drt.spef
      report_worst "route repair, after the clock edits"
    } elseif {!$need} {
      puts "ECO route repair, round $round: no clock edit and nothing to repair"
      global_route -end_incremental
      save_stage ${stage}.odb
      file copy -force $::env(STAGE_DIR)/${stage}_drt.spef $::env(STAGE_DIR)/${stage}.spef
      return
    }
    if {$setup_repair} {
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
    puts "ECO route repair, round $round: [expr {[llength [$block getInsts]] - $count}] cells added, $resized resized"
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
    check_placement -verbose
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$incremental} {
      # New guides for the nets of new, resized and moved cells
      global_route -end_incremental -congestion_report_file \
        $::env(STAGE_DIR)/reports/${stage}_route_repair_congestion_$round.rpt
    }
    global_connect
    detailed_route {*}$route_args
    save_stage ${stage}.odb
    eco_route_timing ${stage}.odb ${stage} "route repair, round $round"
  }
}
