# Scan flip-flop replacement

source $::env(PROJECT_SCRIPTS)/load.tcl
load_stage 2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Take the scan enable from its port. Clock gates already use it as their test enable.
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage. Both
# give QN, so the function is unchanged. Synchronizers stay plain (SCAN_EXCLUDE):
# their first stages have an asynchronous reset, which no scan flip-flop has,
# and a chain must neither end on one nor cross into another clock's stages.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # Feed SI from D until the chains are stitched after placement, so that no
  # scan input floats meanwhile
  [$twin findITerm SI] connect [[$inst findITerm D] getNet]

  odb::dbInst_destroy $inst
  $twin rename $name
  incr replaced
}
puts "Replaced $replaced flip-flops by scan flip-flops, kept $kept synchronizer flip-flops"

# Connect the new cells' supply pins
global_connect
save_stage 2_4_scan.odb
