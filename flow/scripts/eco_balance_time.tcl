# Mode balance: one mode at one corner, in a session of its own
# (eco_balance.tcl)
#
# Times a routed database on its extracted wires with one SDC, one corner's
# Liberty and the clock gates' views as sign-off reads them, and reads the
# wires before the SDC, as sign-off does. The SDC's port budgets count from
# the register nearest the mean clock arrival (at_mean_arrival), which is
# picked when the SDC is read: the flow's sessions read the SDC before the
# wires, so they pick it on timing without wires. On top run 40's database
# they picked u_cov_engine/g_unit[0].entry0_re[12], 39.5 ps from the mean at
# SS once the wires are read (535.7 against 496.2 ps, midway between early
# and late), where sign-off picks u_cov_engine/g_unit[0].u_cmac/a_im_q[1],
# 9.5 ps from it; so the flow's sessions read the path from scan_in[34] into
# u_cov_engine/g_unit[1].u_cmac/carry_im[25] at -44.0 ps at SS and sign-off
# at -7.4 ps. scan_en stays at 0 in mode func, as in sign-off.
#
# Inputs: BALANCE_ODB, BALANCE_SPEF, BALANCE_SDC, BALANCE_CORNER (slow or
# fast), BALANCE_OUT (file written), BALANCE_TASK:
#   find      setup endpoints with less slack than BALANCE_SETUP_MARGIN (ps),
#             each with the hold buffers on its worst path and the delay that
#             each of them takes on that path:
#               endpoint NAME SLACK
#               buffer INSTANCE DELAY PORT
#             where PORT is 1 if the buffer's input or output net has a port
#   hold      for each instance in the file BALANCE_BUFFERS, the worst hold
#             slack of the paths through its output, and the delay that it
#             takes on that path; a buffer on no constrained hold path gets
#             the word none:
#               buffer INSTANCE SLACK DELAY
#   report    the worst setup and hold slack, and for each endpoint in the
#             file BALANCE_ENDPOINTS its setup and hold slack:
#               worst SETUP HOLD
#               endpoint NAME SETUP HOLD
# Times are in ps. Every endpoint and buffer that a task names must be found,
# or the session stops with an error.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PLATFORM_TCL)

# The clock gates' views as sign-off reads them: its copies of the kit's
# sequential views (its liberty folder, compared line by line) lack the
# condition 'when : "(ENA) + (!ENA * SE)"' on the 10 falling CLK to GCLK arcs
# of the ICG cells in each view, with which OpenSTA passes no clock edge
# through a gate whose ENA or SE is held at 1. These copies, written beside
# the session's output, read hold in mode shift at FF on run 40's path above
# 17.6 ps higher than the kit's views (72.2 against 54.6 ps, with the SDC
# read before the wires). A sequential view without the condition stops the
# session.
proc gate_view {lib dir} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all -- $pattern $text {\1} text]
  if {!$count} {
    error "mode balance: no clock gate condition in $lib"
  }
  file mkdir $dir
  set copy $dir/[file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "mode balance: $count clock gate conditions left out of [file tail $lib]"
  return $copy
}

set corner $::env(BALANCE_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib [gate_view $lib $::env(BALANCE_OUT).liberty]
  }
  read_liberty -corner $corner $lib
}
read_db $::env(BALANCE_ODB)
# The wires first, then the SDC: its port budgets count from the register
# nearest the mean clock arrival, which the SDC picks when it is read
read_spef $::env(BALANCE_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]
set_layers

# The buffers that hold repair added, by the resizer's name for them
proc hold_buffer {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![string match hold* [file tail $name]]} {
    return ""
  }
  if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
    return ""
  }
  return $name
}

# The delay that each hold buffer takes on a path: {instance delay ...}
proc path_buffers {path_end} {
  set found {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [hold_buffer $pin]
    if {$name ne "" && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend found $name [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $found
}

# 1 if a net of the instance's signal pins has a port
proc on_port_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "mode balance: no instance $name in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}

# The path end of least slack: find_timing_paths gives the worst path of
# each path group, in the order of the groups
proc least_slack_end {ends} {
  set least [lindex $ends 0]
  foreach path_end $ends {
    if {[get_property $path_end slack] < [get_property $least slack]} {
      set least $path_end
    }
  }
  return $least
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [get_property [least_slack_end $ends] slack]]
}

set out [open $::env(BALANCE_OUT).part w]
switch $::env(BALANCE_TASK) {
  find {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $::env(BALANCE_SETUP_MARGIN)] {
      puts $out [format "endpoint %s %.1f" [get_full_name [get_property $path_end endpoint]] \
                   [get_property $path_end slack]]
      foreach {name delay} [path_buffers $path_end] {
        puts $out [format "buffer %s %.2f %d" $name $delay [on_port_net $name]]
      }
    }
  }
  hold {
    foreach name [read_names $::env(BALANCE_BUFFERS)] {
      set cell [get_cells $name]
      if {![llength $cell]} {
        error "mode balance: no instance $name"
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $out "buffer $name none none"
        continue
      }
      set path_end [least_slack_end $ends]
      set delay ""
      foreach {buffer value} [path_buffers $path_end] {
        if {$buffer eq $name} {
          set delay $value
        }
      }
      if {$delay eq ""} {
        error "mode balance: $name is not on its own hold path"
      }
      puts $out [format "buffer %s %.2f %.2f" $name [get_property $path_end slack] $delay]
    }
  }
  report {
    puts $out "worst [worst_slack max] [worst_slack min]"
    foreach name [read_names $::env(BALANCE_ENDPOINTS)] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        error "mode balance: no pin $name"
      }
      puts $out "endpoint $name [worst_slack max -to $pin] [worst_slack min -to $pin]"
    }
  }
  default {
    error "mode balance: unknown task $::env(BALANCE_TASK)"
  }
}
close $out
# Written whole or not at all
file rename -force $::env(BALANCE_OUT).part $::env(BALANCE_OUT)
puts "mode balance: $::env(BALANCE_TASK) at $corner with [file tail $::env(BALANCE_SDC)] written to $::env(BALANCE_OUT)"
