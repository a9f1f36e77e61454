# Stage loading

# Read every corner's Liberty, standard cells and macros alike
proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the physical views
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
}

# Set parasitics estimation and routing layers
proc set_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Load the database that the previous stage saved, with the flow's SDC. Once
# the tree is built, the SDC is read with clock_tree_built set, so that port
# budgets count from the tree's mean arrival, and clocks are propagated. From
# then on scan_en is left free (FLOW_SCAN_FREE, see the functional SDC), so
# that hold repair covers the shift paths too.
proc load_stage {odb {tree_built 0}} {
  source $::env(PLATFORM_TCL)
  read_libraries
  read_db $::env(STAGE_DIR)/$odb
  set ::clock_tree_built $tree_built
  if {$tree_built} {
    set ::env(FLOW_SCAN_FREE) 1
  }
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layers
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {odb} {
  puts "Saving $::env(STAGE_DIR)/$odb"
  write_db $::env(STAGE_DIR)/$odb
}

# The side that a pin belongs on, from a list of side and pattern pairs
proc pin_side {pin_sides name} {
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
