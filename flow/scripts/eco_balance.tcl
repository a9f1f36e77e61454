# Mode balance on the shift clock ECO's routed database (stage 5_5_balance)
#
# The hold repairs of the ECO stages run in one mode at a time: the shift
# clock ECO's in a session with the shift SDC only, where nothing holds a
# path's functional budget. On top run 40 (the release run) it put 4 BUFx2
# on the path from scan_in[34] into the scan input of
# u_cov_engine/g_unit[1].u_cmac/carry_im[25], which then had 15 in all, and
# sign-off missed setup there by 7.4 ps at SS in mode func. This stage
# weighs the modes against each other on the extracted wires, in sessions
# that time as sign-off does (eco_balance_time.tcl: one SDC and one corner
# each, the wires read before the SDC, the clock gates' views as sign-off
# reads them); on run 40's shift clock ECO database they read that path at
# -7.4 ps, as sign-off did, where the flow's own sessions read -44.0 ps:
#  1. a session in mode func at SS lists the setup endpoints with less than
#     ECO_BALANCE_SETUP_MARGIN (ps) of slack, with the hold buffers on each
#     worst path and what each takes there (eco_balance_time.tcl, task find);
#  2. four sessions, mode func and mode shift at SS and at FF, give the worst
#     hold slack through each of those buffers and its delay on that path
#     (task hold). Each session has one SDC and one corner, as sign-off's;
#  3. on each endpoint, in path order, a buffer comes out while, in all four
#     sessions, the delays of the buffers taken out of the path stay within
#     the least hold slack through any of them less ECO_BALANCE_HOLD_FLOOR
#     (ps), and until the delays taken out at SS in mode func cover the
#     endpoint's shortfall. A buffer whose input or output is a port net
#     stays, since its net has a port that the guide procedure does not draw.
#     Counting the least slack of the buffers taken against the sum of their
#     delays is safe for every path through any of them;
#  4. the loads of each buffer taken out join its input net, which the
#     incremental global route guides again; every signal net then loses its
#     wires and keeps its guides, and a session of its own routes the whole
#     top from them, then repairs slew, setup and hold on its extracted
#     wires and routes the changed nets again (eco_balance_route.tcl), with
#     the DRT-1231 recovery of the other ECO stages;
#  5. the four sessions time the result again on its extracted wires and
#     report each balanced endpoint (task report).
# With no endpoint short of the margin, the stage keeps the shift clock
# ECO's database and wires as they are.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl

set input_odb 5_4_eco_shift.odb
set input_spef 5_4_eco_shift.spef
set work $::env(STAGE_DIR)/reports/5_5_balance
file mkdir $work
set floor $::env(ECO_BALANCE_HOLD_FLOOR)
set margin $::env(ECO_BALANCE_SETUP_MARGIN)
set sessions [list func slow $::env(SDC_FILE) func fast $::env(SDC_FILE) \
                shift slow $::env(SHIFT_SDC_FILE) shift fast $::env(SHIFT_SDC_FILE)]

# One timing session, or several side by side; each writes its file whole or
# stops the stage
proc balance_sessions {task odb spef jobs args} {
  set script {}
  set index 0
  foreach {mode corner sdc out} $jobs {
    set log [file rootname $out].log
    append script "env BALANCE_TASK=$task BALANCE_ODB=$odb BALANCE_SPEF=$spef\
      BALANCE_SDC=$sdc BALANCE_CORNER=$corner BALANCE_OUT=$out [join $args { }]\
      $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 2\
      $::env(PROJECT_SCRIPTS)/eco_balance_time.tcl > $log 2>&1 & p$index=\$!\n"
    incr index
  }
  append script "failed=0\n"
  for {set i 0} {$i < $index} {incr i} {
    append script "wait \$p$i || failed=1\n"
  }
  append script "exit \$failed\n"
  if {[catch {exec sh -c $script} message]} {
    error "mode balance: a $task session failed ($message), see the logs in [file dirname [lindex $jobs 3]]"
  }
  foreach {mode corner sdc out} $jobs {
    if {![file exists $out]} {
      error "mode balance: $out was not written"
    }
  }
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# 1. Setup endpoints short of the margin in mode func at SS
balance_sessions find $::env(STAGE_DIR)/$input_odb $::env(STAGE_DIR)/$input_spef \
  [list func slow $::env(SDC_FILE) $work/find.txt] BALANCE_SETUP_MARGIN=$margin
set endpoints [dict create]
set paths [dict create]
set buffers [dict create]
foreach line [read_lines $work/find.txt] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    endpoint {
      set endpoint [lindex $line 1]
      dict set endpoints $endpoint [lindex $line 2]
      dict set paths $endpoint {}
    }
    buffer {
      if {[llength $line] != 4} {
        error "mode balance: unparsed line in find.txt: $line"
      }
      dict lappend paths $endpoint [lindex $line 1] [lindex $line 2]
      dict set buffers [lindex $line 1] [lindex $line 3]
    }
    default {
      error "mode balance: unparsed line in find.txt: $line"
    }
  }
}
puts "Mode balance: [dict size $endpoints] setup endpoints under $margin ps at SS in mode func,\
  [dict size $buffers] hold buffers on their paths"

# 2. Hold through each buffer, both modes at both corners
set removed {}
set balanced {}
if {[dict size $buffers]} {
set names [open $work/buffers.txt w]
puts $names [join [dict keys $buffers] \n]
close $names
set jobs {}
foreach {mode corner sdc} $sessions {
  lappend jobs $mode $corner $sdc $work/hold_${mode}_$corner.txt
}
balance_sessions hold $::env(STAGE_DIR)/$input_odb $::env(STAGE_DIR)/$input_spef $jobs \
  BALANCE_BUFFERS=$work/buffers.txt
set hold [dict create]
foreach {mode corner sdc} $sessions {
  foreach line [read_lines $work/hold_${mode}_$corner.txt] {
    if {[llength $line] != 4 || [lindex $line 0] ne "buffer"} {
      error "mode balance: unparsed line in hold_${mode}_$corner.txt: $line"
    }
    lassign $line - name slack delay
    dict set hold $name $mode,$corner [list $slack $delay]
  }
}

# 3. The buffers that come out
dict for {endpoint slack} $endpoints {
  set shortfall [expr {$margin - $slack}]
  set taken {}
  set gained 0.0
  foreach {name delay} [dict get $paths $endpoint] {
    if {$gained >= $shortfall} break
    if {$name in $removed} continue
    if {[dict get $buffers $name]} {
      puts "Mode balance: $name stays (a port net)"
      continue
    }
    set fits 1
    set budgets {}
    foreach {mode corner sdc} $sessions {
      lassign [dict get $hold $name $mode,$corner] own_slack own_delay
      if {$own_slack eq "none"} continue
      set least $own_slack
      set sum $own_delay
      foreach other $taken {
        lassign [dict get $hold $other $mode,$corner] other_slack other_delay
        if {$other_slack eq "none"} continue
        set least [expr {min($least, $other_slack)}]
        set sum [expr {$sum + $other_delay}]
      }
      lappend budgets [format "%s %s %.1f-%.1f" $mode $corner $least $sum]
      if {$sum > $least - $floor} {
        set fits 0
      }
    }
    if {!$fits} {
      puts "Mode balance: $name stays (hold: [join $budgets {, }])"
      continue
    }
    lappend taken $name
    lappend removed $name
    set gained [expr {$gained + $delay}]
    puts [format "Mode balance: %s comes out, %.1f ps at SS in mode func (hold left: %s)" \
      $name $delay [join $budgets {, }]]
  }
  puts [format "Mode balance: %s at %.1f ps, %d buffers out for %.1f ps" $endpoint $slack [llength $taken] $gained]
  if {[llength $taken]} {
    lappend balanced $endpoint
  }
}
}
set names [open $work/removed.txt w]
puts $names [join $removed \n]
close $names
set names [open $work/endpoints.txt w]
puts $names [join [dict keys $endpoints] \n]
close $names

# With no buffer to take out, the shift clock ECO's database and wires stay
if {![llength $removed]} {
  file copy -force $::env(STAGE_DIR)/$input_odb $::env(STAGE_DIR)/5_5_balance.odb
  file copy -force $::env(STAGE_DIR)/$input_spef $::env(STAGE_DIR)/5_5_balance.spef
  puts "Mode balance: no hold buffer comes out; the shift clock ECO's database is kept"
  load_stage 5_5_balance.odb 1 $::env(STAGE_DIR)/5_5_balance.spef
  report_worst "mode balance"
  report_stage 5_5_balance
} else {

# 4. The buffers come out; their nets are routed again
load_stage $input_odb 1 $::env(STAGE_DIR)/$input_spef
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_worst "mode balance, start"
global_route -start_incremental
set changed {}
foreach name $removed {
  set inst [$block findInst $name]
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    error "mode balance: $name has no input or output net"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  lappend changed [$input getName]
}
set changed [lsort -unique $changed]
puts "Mode balance: [llength $removed] buffers removed, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/5_5_balance_congestion.rpt
global_connect
puts "Mode balance: [eco_guide_bare_nets $block] nets without guides given guides"
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mode balance: no net $name"
  }
  if {![llength [$net getGuides]]} {
    error "mode balance: $name has no guides"
  }
}
report_worst "mode balance, buffers out"

# Every signal net then loses its wires and keeps its guides, and the route
# session routes the whole top from them, as the shift clock ECO's does.
# Routed over the other nets' wires, release run 40's first start of this
# stage (one buffer out) found 888 spacing violations on M1 and M2 in the
# router's first pass, and the second pass left them all, with the wire
# length unchanged (958,841 um), 15 minutes a pass; it was stopped.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "Mode balance: $rewired more nets lose their wires and keep their guides"

# The route, in a session of its own, again after a DRT-1231 stop
set micron [expr {double([$block getDbUnitsPerMicron])}]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  save_stage 5_5_balance_grt.odb
  set route_log $::env(STAGE_DIR)/reports/5_5_balance_route_$attempt.log
  set failed [catch {exec env ECO_ROUTE_IN=5_5_balance_grt.odb \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_SCRIPTS)/eco_balance_route.tcl |& tee $route_log >@ stdout} message]
  if {!$failed} break
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || ![llength $pins]} {
    error "mode balance: detailed route failed, see $route_log: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [eco_find_inst $block [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "mode balance: no instance for $pin"
    }
    set dx [eco_clear_worker_edge $block $inst]
    if {$dx eq ""} {
      error "mode balance: no free place clear of the worker edges for [$inst getName]"
    }
    puts "Mode balance: $pin has no access point in its worker; [$inst getName] moves by\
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
    $::env(STAGE_DIR)/reports/5_5_balance_congestion_$attempt.rpt
  global_connect
}

# 5. Both modes at both corners on the new wires
set jobs {}
foreach {mode corner sdc} $sessions {
  lappend jobs $mode $corner $sdc $work/report_${mode}_$corner.txt
}
balance_sessions report $::env(STAGE_DIR)/5_5_balance.odb $::env(STAGE_DIR)/5_5_balance.spef $jobs \
  BALANCE_ENDPOINTS=$work/endpoints.txt
foreach {mode corner sdc} $sessions {
  foreach line [read_lines $work/report_${mode}_$corner.txt] {
    puts "Mode balance, routed, $mode at $corner: $line"
  }
}
}
