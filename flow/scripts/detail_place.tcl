# Detailed placement

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
load_stage 3_1_place_gp.odb

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair setup on the legal placement, then legalize what moved
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

report_stage 3_2_place_dp
save_stage 3_2_place_dp.odb
