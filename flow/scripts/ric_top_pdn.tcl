# Top power grid

source $::env(PROJECT_SCRIPTS)/load.tcl
load_stage 2_2_tapcell.odb

# Connect every supply pin, the lanes' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6 as in the lanes, M7 straps
# that also reach the lanes' M6 pins, and the mesh on M8 and M9 that the bumps
# feed, with the supply pins on M9. The cut pitches keep the stacked vias apart by the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25 -offset 5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25 -offset 5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the lanes' M6 supply pins from the M7 straps over them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ric_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the SRAMs' M4 supply pins from the M5 straps over them
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_3_pdn.odb
