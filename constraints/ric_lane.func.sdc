# Lane constraints, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_rif, one eighth of clk_core with coinciding edges
create_clock -name clk_rif -period 8138 [get_ports clk_rif]
set_clock_uncertainty -setup 200 [get_clocks clk_rif]
set_clock_uncertainty -hold 8 [get_clocks clk_rif]

# The top matches the lane's clk_rif pin to its clk_core pin within 40 ps at
# every corner. Paths between the two clocks carry that tolerance on top of
# their own uncertainty, so that the lane's own repair covers it.
set_clock_uncertainty -from [get_clocks clk_rif] -to [get_clocks clk_core] -setup 70
set_clock_uncertainty -from [get_clocks clk_rif] -to [get_clocks clk_core] -hold 48
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_rif] -setup 240
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_rif] -hold 48

# Hold the scan controls at 0. This mode is the functional one, in which the
# flip-flops take D and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
# The flow's own sessions set FLOW_SCAN_FREE and leave scan_en free, so that
# their hold repair also sees each scan flip-flop's output to the next one's
# scan input, which mode shift times at scan_clk.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derate 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Every lane pin is registered on both sides, so each budget is one hop of the
# top split between the two levels, counted from the mean clock arrival.
#
# Lane bus and core reset (clk_core). The top launches bc_ and rst_core_n from
# its east-region registers, which sit beside the middle of the lane stack, and
# captures ret_ there. The hop has 1017.25 - 30 = 987 ps. The top keeps 500 ps
# for the register's clock-to-output (about 60 ps at the slow corner with the
# derate) and up to half the stack of buffered wire (about 160 um, 300 ps),
# with margin. The lane keeps 487 ps for its pin buffer and the setup of its pin
# register, or for clock-to-output and output buffer on ret_. The minimum input
# delay is the clock-to-output of the top register at the fast corner (20 ps);
# the minimum output delay assumes no wire at all.
#
# Antenna ports (clk_rif). The top's budgets (3700/400 ps in, 3300 ps out) grow
# by the top's own share: 100 ps for the port buffer and the west column up to
# the lane's west pins, and 150 ps across the east region from the lane's east
# edge to the die's east pins.
#
# rif reset (clk_rif). Launched by the top's rif reset synchronizer in the west
# column, beside the lane's west edge: 1000 ps of the 8138 ps period.
#
# Scan ports. They are static in this mode. They are timed on the clock of
# their chain with the lane bus budget, so that every scan endpoint stays
# constrained: chains 0 to 2 on clk_core, chain 3 on clk_rif, as the top times
# them. Timed on clk_core, chain 3's input crossed into clk_rif with the
# crossing's 240 ps of setup and 48 ps of hold uncertainty on top of the port
# budget, and lane runs 35 and 36 found no delay that met both.
#
# The flow's own sessions (FLOW_SCAN_FREE) take every input with no minimum
# delay, as mode shift does, so that hold repair covers that mode too.
set pin_min 20
set antenna_min 400
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set pin_min 0
  set antenna_min 0
}
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {bc_* rst_core_n scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {ret_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min $pin_min $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set rif_outside [at_mean_arrival clk_rif]
set_input_delay {*}$rif_outside -max 3800 [get_ports ant_in_*]
set_input_delay {*}$rif_outside -min $antenna_min [get_ports ant_in_*]
set_input_delay {*}$rif_outside -max 1000 [get_ports rst_rif_n]
set_input_delay {*}$rif_outside -min $pin_min [get_ports rst_rif_n]
set_output_delay {*}$rif_outside -max 3450 [get_ports ant_out_*]
set_output_delay {*}$rif_outside -min 0 [get_ports ant_out_*]
set_input_delay {*}$rif_outside -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$rif_outside -min $pin_min [get_ports {scan_in[3]}]
set_output_delay {*}$rif_outside -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$rif_outside -min 0 [get_ports {scan_out[3]}]

# Mode shift clocks both trees from scan_clk and counts every input from the
# mean arrival of all its registers, nearly all of them on clk_core, while the
# rif inputs' registers sit on clk_rif, which arrives later (56 ps at the fast
# corner in lane run 17). So the flow's sessions also time the rif inputs'
# minimum from clk_core's mean, and hold repair covers that mode's check.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$core_outside -min 0 -add_delay [get_ports {ant_in_* rst_rif_n scan_in[3]}]
}
