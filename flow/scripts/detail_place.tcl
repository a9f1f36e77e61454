# Detailed placement

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/report.tcl
load_stage 3_1_place_gp.odb

# Legalize. At the top the output port buffers sit on the east edge behind the
# SRAM column and its halo, more than 27 um from rows, so the search reaches
# further there (DETAIL_PLACE_DISPLACEMENT, in sites and rows).
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair setup on the legal placement, then legalize what moved
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$::env(PLACE_REPAIR_ARGS)
  global_connect
  detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
  check_placement -verbose
  estimate_parasitics -placement
}

report_stage 3_2_place_dp
save_stage 3_2_place_dp.odb
