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
#
# With spef, the database's extracted wires are read before the SDC, as
# sign-off reads them. The SDC's port budgets count from the register
# nearest the mean clock arrival, which at_mean_arrival picks when the SDC is
# read, and which stays: OpenSTA can't replace an input delay with a
# reference pin. Read before the wires, the SDC picked it on timing without
# wires; on top run 40's shift clock ECO database that was
# u_cov_engine/g_unit[0].entry0_re[12], 39.5 ps from the mean at SS once the
# wires were read, and the flow's sessions read the path from scan_in[34]
# into u_cov_engine/g_unit[1].u_cmac/carry_im[25] at -44.0 ps at SS where
# sign-off read -7.4 ps (runs/top_eco.rst).
proc load_stage {odb {tree_built 0} {spef ""}} {
  source $::env(PLATFORM_TCL)
  read_libraries
  read_db $::env(STAGE_DIR)/$odb
  set_layers
  if {$spef ne ""} {
    read_wires $spef
  }
  set ::clock_tree_built $tree_built
  if {$tree_built} {
    set ::env(FLOW_SCAN_FREE) 1
  }
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read a database's extracted wires for the resizer's repairs. The resizer
# takes the parasitics of the nets that it changes from its own estimate,
# and read_spef sets none: every repair of the ECO stage up to run 36 saw
# the new and changed nets without wires (EST-0027, "Using wire load
# models"), so that run 36's repair in the route session reported +20.7 ps
# at SS and its route gave -41.0 ps. With the placement estimate set first,
# read_spef replaces it on every net that the file holds, and the changed
# nets alone take the placement estimate (checked on lane run 26's final
# database: setup +40.2 ps on its extracted wires, -9.4 ps on the estimate,
# +40.2 ps with the estimate set and the file read after it).
proc read_wires {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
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
