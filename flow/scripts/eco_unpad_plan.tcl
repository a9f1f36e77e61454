# Mode shift: how many scan_clk pads come out ahead of each lane's clk_rif
# multiplexer, judged on a routed database's extracted wires
#
# Run by the ECO stage's route session (eco_route.tcl) in a session of its
# own, since that session carries the functional SDC and must keep its
# router, which then routes only the nets that change. This session reads the
# saved routed database with its extracted wires and the shift SDC, plans
# the pads as eco_unpad_rif_scan_clock does (eco_common.tcl) and writes the
# plan, one line of lane and count a lane; the route session removes them.
#
# Inputs: UNPAD_ODB (database), UNPAD_SPEF (its extracted wires), UNPAD_SDC
# (the shift SDC), UNPAD_PLAN (file written); RIF_MUX and
# CLOCK_DELAY_BUFFER from the tree's settings.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl
source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
source $::env(PLATFORM_TCL)
read_libraries
read_db $::env(UNPAD_ODB)
# The wires before the SDC, as load_stage reads them
set_layers
read_wires $::env(UNPAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(UNPAD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set plan [eco_unpad_rif_scan_clock $block $::env(RIF_MUX) $::env(CLOCK_DELAY_BUFFER) 1]
if {![llength $plan]} {
  error "ECO unpad plan: no lane found"
}
set file [open $::env(UNPAD_PLAN) w]
foreach {lane count} $plan {
  puts $file "$lane $count"
}
close $file
puts "ECO unpad plan: [expr {[llength $plan] / 2}] lanes written to $::env(UNPAD_PLAN)"
