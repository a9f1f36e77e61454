# ECO, mode shift: hold repair under the shift SDC
#
# Run by the ECO stage (eco.tcl) in a session of its own, since the flow's
# sessions carry one SDC. In mode shift every register takes scan_clk, and
# the hclk registers and the lanes' clk_rif chains take it up to 230 ps after
# the clk_core registers (top run 28: -180 ps at SS from scan_in[3] into
# u_lane0's chain, -69.5 ps at FF from haddr[12], and the bridge's response
# registers into u_ahb_slave's hrdata, -149 ps at SS). The functional mode
# sees none of these: its ports count from their own clocks, and the bridge
# paths are crossings with a bound and no hold check. Hold buffers on them
# cost the functional mode little: the scan inputs reach only scan inputs,
# the AHB inputs keep 1,250 ps of the 2,500 ps hclk period outside, and the
# crossings are bounded at one clk_core period. The ECO stage repairs setup
# in the functional mode after this session.
#
# A first version chained buffers behind each failing port until the port
# met the margin: it left the bridge paths at -149 ps, and its gain estimate,
# taken from the first buffer of a chain, put up to 83 buffers on a port.
#
# Inputs: ECO_SHIFT_IN (database), ECO_SHIFT_SPEF (its extracted wires, or
# estimate),
# ECO_SHIFT_SDC, ECO_SHIFT_OUT (database written), ECO_SHIFT_NEW (file: the
# names of the cells added), ECO_SHIFT_MARGIN (ps), ECO_SHIFT_UNPAD (0 or
# 1); optional ECO_SHIFT_PINS with ECO_SHIFT_PIN_HOLD_UNCERTAINTY and
# ECO_SHIFT_PORTS with ECO_SHIFT_PORT_HOLD_MARGIN (below). The nets of the
# new cells lose their wires, so that the ECO stage
# routes them again.

source $::env(PROJECT_SCRIPTS)/load.tcl
source $::env(PROJECT_SCRIPTS)/eco_common.tcl
source $::env(PLATFORM_TCL)
read_libraries
read_db $::env(ECO_SHIFT_IN)
# Extracted wires before the SDC, which picks its port budgets' reference
# register when it is read (load_stage in load.tcl); with ECO_SHIFT_SPEF =
# estimate (the ECO stage on the global route), the estimate after it, once
# it has named the clock nets (estimate_wires in eco_common.tcl)
set_layers
if {$::env(ECO_SHIFT_SPEF) ne "estimate"} {
  read_wires $::env(ECO_SHIFT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
if {$::env(ECO_SHIFT_SPEF) eq "estimate"} {
  estimate_wires
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin $::env(ECO_SHIFT_MARGIN)

# With ECO_SHIFT_UNPAD = 1 (the shift clock stage on the ECO's routed
# database, eco_shift_clock.tcl), the pads that delay scan_clk into each
# lane's clk_rif multiplexer come out first, as many as bring the lane's
# clk_rif and clk_core pins together (eco_unpad_rif_scan_clock), and the
# repair below then sees the new arrivals. Needs RIF_MUX and
# CLOCK_DELAY_BUFFER from the tree's settings.
if {[info exists ::env(ECO_SHIFT_UNPAD)] && $::env(ECO_SHIFT_UNPAD)} {
  source $::env(PROJECT_SCRIPTS)/clock_schedule.tcl
  set unpadded [eco_unpad_rif_scan_clock $block $::env(RIF_MUX) $::env(CLOCK_DELAY_BUFFER)]
  puts "ECO shift: $unpadded pads removed from the scan_clk chains into the clk_rif multiplexers"
  # The joined nets keep their old extracted wires in the file; read it again
  # so that every other net keeps its own
  eco_read_spef $::env(ECO_SHIFT_SPEF)
  foreach corner {slow fast} {
    for {set lane 0} {[$block findInst u_lane$lane] ne "NULL"} {incr lane} {
      puts [format "ECO shift: %s u_lane%d clk_rif - clk_core %.1f ps" $corner $lane \
        [expr {[clock_arrival_ps u_lane$lane/clk_rif $corner] - [clock_arrival_ps u_lane$lane/clk_core $corner]}]]
    }
  }
}

# Registers whose hold in mode shift moves most when the ECO routes the top
# again: run 32's route took the bridge's response paths into
# u_ahb_slave/hrdata from +10.1 to -15.0 ps at SS and from +10.0 to -4.9 ps
# at FF (the hclk registers take scan_clk through the chain of buffers in
# u_hclk_mux that matches their latency, 0.7 ns at SS, which the route draws
# anew). A margin of 30 ps for every register instead found 6,708 endpoints
# to repair (run 34, stopped), against 242 at 10 ps. So the clock pins that
# match ECO_SHIFT_PINS get a hold uncertainty of
# ECO_SHIFT_PIN_HOLD_UNCERTAINTY (ps) in this session only, which replaces
# the clock's (8 ps in the shift SDC) for paths into them; the repair then
# leaves them that much more slack. The SDC is unchanged.
set pin_hold [dict create]
if {[info exists ::env(ECO_SHIFT_PINS)] && $::env(ECO_SHIFT_PINS) ne ""} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach pattern $::env(ECO_SHIFT_PINS) {
        if {[string match $pattern $name]} {
          dict set pin_hold $name 1
        }
      }
    }
  }
  if {![dict size $pin_hold]} {
    error "ECO shift: no pin matches ECO_SHIFT_PINS ($::env(ECO_SHIFT_PINS))"
  }
  foreach name [dict keys $pin_hold] {
    set_clock_uncertainty -hold $::env(ECO_SHIFT_PIN_HOLD_UNCERTAINTY) [get_pins $name]
  }
  puts [format "ECO shift: hold uncertainty %s ps on %d clock pins (%s)" \
    $::env(ECO_SHIFT_PIN_HOLD_UNCERTAINTY) [dict size $pin_hold] $::env(ECO_SHIFT_PINS)]
}
# Input ports whose paths keep ECO_SHIFT_PORT_HOLD_MARGIN (ps) more hold
# slack than the other paths: in this session only, their minimum input
# delay goes from 0 to minus that margin against the same reference
# register, so the repair leaves them that much more. Run 38b's flat timing
# missed hold by 2.1 ps at FF from scan_in[18], [21] and [8] into the first
# scan registers of lanes 4, 5 and 2 while the top's sign-off passed: the
# SDC counts the port budget from the register at the mean arrival, which the
# top's session picks among the top's registers and flat timing among the
# top's and the lanes', about 5 ps earlier at FF. The SDC is unchanged.
if {[info exists ::env(ECO_SHIFT_PORTS)] && $::env(ECO_SHIFT_PORTS) ne ""} {
  set margin_ports [get_ports $::env(ECO_SHIFT_PORTS)]
  if {![llength $margin_ports]} {
    error "ECO shift: no port matches ECO_SHIFT_PORTS ($::env(ECO_SHIFT_PORTS))"
  }
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(ECO_SHIFT_PORT_HOLD_MARGIN)}] $margin_ports
  puts [format "ECO shift: minimum input delay -%s ps on %d ports (%s)" \
    $::env(ECO_SHIFT_PORT_HOLD_MARGIN) [llength $margin_ports] $::env(ECO_SHIFT_PORTS)]
}
proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
puts [format "ECO shift: hold before %.1f ps (slow), %.1f ps (fast); setup %.1f ps (slow)" \
  [worst slow min] [worst fast min] [worst slow max]]

set old [dict create]
foreach inst [$block getInsts] {
  dict set old [$inst getName] 1
}

# Rounds while they gain: one call can stop short (RSZ-0064)
set before [expr {min([worst slow min], [worst fast min])}]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffer_removal -max_buffer_percent 20
  set hold [expr {min([worst slow min], [worst fast min])}]
  puts [format "ECO shift: round %d, hold %.1f ps (slow), %.1f ps (fast)" $round [worst slow min] [worst fast min]]
  if {$hold >= 0 || $hold < $before + 1.0} break
  set before $hold
}

# The new cells, and their nets without wires
set names [open $::env(ECO_SHIFT_NEW) w]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $old [$inst getName]]} continue
  puts $names [$inst getName]
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $names
puts [format "ECO shift: %d cells added; hold %.1f ps (slow), %.1f ps (fast), setup %.1f ps (slow), new wires unextracted" \
  $added [worst slow min] [worst fast min] [worst slow max]]
report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
write_db $::env(ECO_SHIFT_OUT)
