# Flow checks on a saved stage

source $::env(PROJECT_SCRIPTS)/load.tcl

set failures 0
proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name ([llength $problems])"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  incr ::failures
}

# Record every query in the SDC that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Load the database and the SDC
source $::env(PLATFORM_TCL)
read_libraries
read_db $::env(CHECK_ODB)
set_layers
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Check that every object the SDC names exists
verdict "constraints match the design" $unmatched

# Check that every endpoint is constrained, every register clocked and no loop
# left. A port without a delay is no fault by itself: the asynchronous resets
# have a maximum delay instead, and a path from any other such port shows up
# as an unconstrained endpoint.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set problems [lsearch -all -inline -not [split [string trim $setup_log] \n] {}]
verdict "check_setup is clean" $problems

# Check the macros' placement
set problems {}
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros placed legally ([llength $macros])" $problems

# Check that every supply pin is on a supply net of its kind
set problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net: $message"
  }
}
verdict "supplies connected" $problems

if {$failures} {
  puts "Flow checks: $failures failed"
  exit 1
}
puts "Flow checks: all passed"
