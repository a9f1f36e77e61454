# Stage reports

# Count the combinational cells between a path's start and end registers
proc path_depth {path_end} {
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $instances $instance] < 0} {
      lappend instances $instance
    }
  }
  set depth [llength $instances]
  if {![get_property [get_property $path_end startpoint] is_port]} {
    incr depth -1
  }
  if {![get_property [get_property $path_end endpoint] is_port]} {
    incr depth -1
  }
  return $depth
}

# Write the worst setup paths at the slow corner as a table
proc report_worst_paths {count args} {
  puts [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path_end slack]
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts [format "%-9.1f %-6d %-60s %s" $slack [path_depth $path_end] $from $to]
  }
}

# Count cells by threshold voltage
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
    incr total
  }
  foreach vt {L R SL} {
    puts [format "%-5s %7d %5.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  puts [format "cells %7d" $total]
}

# Write a stage's timing, area and setup checks, to the log and a report file
proc report_stage {name} {
  file mkdir $::env(STAGE_DIR)/reports
  set file $::env(STAGE_DIR)/reports/$name.rpt
  puts "Writing $file"
  tee -file $file [list stage_summary $name]
}

proc stage_summary {name} {
  puts "== $name"
  puts "\n== check_setup"
  check_setup -verbose
  puts "\n== setup, slow corner"
  puts [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  puts [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
  puts "\n== hold, fast corner"
  puts [format "whs_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  puts [format "ths_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
  puts "\n== area"
  report_design_area
  puts "\n== threshold voltage"
  report_vt_share
  puts "\n== worst setup paths, slow corner"
  report_worst_paths 30
  puts "\n== worst register-to-register setup paths, slow corner"
  report_worst_paths 30 -from [all_registers -clock_pins] -to [all_registers -data_pins]
  puts "\n== worst path, slow corner"
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
}
