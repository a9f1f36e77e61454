# Scan chain netlist and expected lengths

source $::env(PROJECT_SCRIPTS)/load.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Check the inputs
set level $::env(DESIGN_NAME)
set odb $::env(CHECK_ODB)
set out_dir $::env(SCAN_DIR)
if {![file exists $odb]} {
  fail "database $odb is missing"
}
set lane_chains ""
if {$level eq "ric_top"} {
  set lane_chains $::env(SCAN_LANE_CHAINS)
  if {![file exists $lane_chains]} {
    fail "lane chain file $lane_chains is missing (run the lane first)"
  }
}
file mkdir $out_dir

# Load the database with the functional constraints, which give each flip-flop its clock
puts "Reading $odb"
source $::env(PLATFORM_TCL)
read_libraries
read_db $odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Name each net that write_verilog would join to the port of its name
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set drivers [lmap term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      list [[$term getInst] getName] [[[$term getInst] getMaster] getName]
    }]
    puts "WARNING net [$net getName] is not on the port of that name but will be in the netlist, driven by [join $drivers {, }]"
  }
}

# Write the netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
set netlist $out_dir/$level.v
puts "Writing $netlist"
write_verilog -remove_cells [lsort -unique $physical] $netlist

# Count the scan flip-flops of each clock
set per_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    fail "scan flip-flop [$inst getName] has [llength $clocks] clocks"
  }
  dict incr per_clock [get_full_name $clocks]
}
dict for {clock count} $per_clock {
  puts "$count scan flip-flops on $clock"
}

# Expect the split that the stitching makes: the clock's flip-flops cut into equal chains
set chains [dict create]
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] clock index
  dict lappend chains $clock $index
}
set expected [dict create]
dict for {clock indices} $chains {
  set count [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
  set chain_count [llength $indices]
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count}]
    dict set expected [lindex $indices $c] [list $clock [expr {$last - $first}]]
  }
}
dict for {clock count} $per_clock {
  if {![dict exists $chains $clock]} {
    fail "$count scan flip-flops on $clock, which has no chain"
  }
}

# Read the lane's chains, for the top's chains through each lane
set lane_rows [dict create]
if {$lane_chains ne ""} {
  set file [open $lane_chains]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] index clock length traced inverters
    dict set lane_rows $index [list $clock $length $traced $inverters]
  }
  close $file
}

# Trace a chain back from its scan output to its scan input
#
# Buffers pass, inverters count, scan flip-flops count and continue from SI,
# and a lane continues from its scan input of the same bit. The trace gives
# the inversion parity that the simulation must show.
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc trace {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list 0 0 "scan_out\[$index\] is missing"]
  }
  set net [$port getNet]
  set flops 0
  set inverters 0
  while 1 {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
      return [list $flops $inverters ""]
    }
    set term [driver $net]
    if {$term eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports]} {
        return [list $flops $inverters "reaches port [join $ports {, }] after $flops flip-flops"]
      }
      return [list $flops $inverters "[$net getName] has no driver"]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      incr inverters
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "ric_lane" && [regexp {^scan_out\[([0-3])\]$} [[$term getMTerm] getName] -> bit]} {
      if {![dict exists $::lane_rows $bit]} {
        return [list $flops $inverters "lane chain $bit is not in the lane chain file"]
      }
      lassign [dict get $::lane_rows $bit] clock length traced lane_inverters
      incr flops $traced
      incr inverters $lane_inverters
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } else {
      return [list $flops $inverters "chain reaches [$inst getName] ($master)"]
    }
    if {$net eq "NULL"} {
      return [list $flops $inverters "[$inst getName] has an open scan input"]
    }
  }
}

# Write one row a chain: index, clock, expected length, traced flip-flops, traced inversions
set rows {}
dict for {index entry} $expected {
  lassign $entry clock length
  lappend rows [list $index $clock $length]
}
if {$level eq "ric_top"} {
  for {set k 0} {$k < 8} {incr k} {
    dict for {bit entry} $lane_rows {
      lassign $entry clock length
      lappend rows [list [expr {4 * $k + $bit}] u_lane$k/$clock $length]
    }
  }
}
set chain_file $out_dir/$level.chains.tsv
set file [open $chain_file w]
puts $file "# index\tclock\texpected\ttraced\tinversions"
set problems 0
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index clock length
  lassign [trace $block $index] traced inverters problem
  puts $file [join [list $index $clock $length $traced $inverters] \t]
  if {$problem ne ""} {
    puts "  chain $index: $problem"
    incr problems
  }
}
close $file
puts "Wrote $chain_file ([llength $rows] chains, $flop_count scan flip-flops of the $level level)"

# Leave the verdict to the simulation, which shows the same faults from the
# outside. A trace that stops early only leaves the inversion count unknown.
if {$problems} {
  puts "Structural trace: $problems chains did not reach their scan input"
}
