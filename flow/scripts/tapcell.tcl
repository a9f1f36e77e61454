# Tapcells and endcaps

source $::env(PROJECT_SCRIPTS)/load.tcl
load_stage 2_1_floorplan.odb

# Place taps every 25 um along each row, well inside the 30 um that the kit allows,
# and end caps at every row end, macro halos included
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage 2_2_tapcell.odb
