# Layout picture

source $::env(PROJECT_SCRIPTS)/load.tcl
read_db $::env(IMAGE_ODB)

# Show macros, pins and the placement density, without the metal layers
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
