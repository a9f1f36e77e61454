# Block views for the level above

source $::env(PROJECT_SCRIPTS)/load.tcl

# Load one corner only. With several loaded, the fast view gets the slow
# clock-to-output and hides hold at the top.
set corner $::env(ABSTRACT_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DIR)/$::env(ABSTRACT_SOURCE)
set_layers

# Read the SDC without its driving cells, which write_timing_model would count
# into every arc of the view
set views $::env(STAGE_DIR)/abstract
file mkdir $views
set source [open $::env(SDC_FILE)]
set sdc [open $views/$::env(DESIGN_NAME)_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
unset -nocomplain ::env(FLOW_SCAN_FREE)

# Time a routed source on its extracted wires and built tree, a placed one on
# estimated wires and ideal clocks
set spef [file rootname $::env(STAGE_DIR)/$::env(ABSTRACT_SOURCE)].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $views/$::env(DESIGN_NAME)_views.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $views/$::env(DESIGN_NAME)_views.sdc
  estimate_parasitics -placement
}

# Write the timing view of this corner, and the LEF with the slow one
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
