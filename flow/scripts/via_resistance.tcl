# Via resistance for extraction

# Give each cut layer the platform's via resistance before extracting. The
# kit's technology LEF has none, so extraction would count every via as zero
# ohms, where sign-off counts them.
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  set file $::env(PLATFORM_DIR)/setRC.tcl
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "No cut layer $name for the via resistance in $file"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "No via resistance in $file"
  }
  puts "Set the via resistance of $count cut layers from $file"
}
