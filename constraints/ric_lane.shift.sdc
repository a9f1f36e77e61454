# Lane constraints, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk on both clock pins, since the top's clock multiplexers select it
# for clk_core and clk_rif alike
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_rif}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the scan controls at 1. In this mode every flip-flop takes SI and
# every clock gate is open through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives scan_in and samples scan_out against scan_clk, with
# 3000 ps of the 10000 ps period outside the lane on each side. The other
# inputs are held during shift and get the same budget, so that their pin
# registers stay constrained.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in* bc_* rst_core_n rst_rif_n ant_in_*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* bc_* rst_core_n rst_rif_n ant_in_*}]
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
