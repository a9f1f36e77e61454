# Macro pins on the routing tracks
#
# A macro's signal pin whose centre lies between two tracks of its layer can
# leave the detailed router without an access point (DRT-0073 on a lane pin in
# top run 23, where the pins stand two tracks apart). check_macro_tracks stops
# the stage on any such pin. The macros' signal pins are single shapes.

proc check_macro_tracks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      dict set tracks [$layer getName] [list y {*}[$grid getGridPatternY 0]]
    } else {
      dict set tracks [$layer getName] [list x {*}[$grid getGridPatternX 0]]
    }
  }
  set checked 0
  set off_track 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [[$geometry getTechLayer] getName]
      if {![dict exists $tracks $layer]} {
        utl::error FLW 912 "No tracks on $layer for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign [dict get $tracks $layer] axis origin count step
      set box [$iterm getBBox]
      if {$axis eq "y"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      incr checked
      if {($centre - $origin) % $step != 0} {
        incr off_track
        if {$off_track <= 10} {
          puts [format "Off track: %s/%s on %s at %s %.3f um" [$inst getName] \
            [[$iterm getMTerm] getName] $layer $axis [expr {double($centre) / $dbu}]]
        }
      }
    }
  }
  if {$checked == 0} {
    utl::error FLW 913 "No macro signal pin was checked"
  }
  if {$off_track > 0} {
    utl::error FLW 911 "$off_track of $checked macro pins lie off the top's tracks"
  }
  puts "All $checked macro signal pins lie on the top's tracks"
}
