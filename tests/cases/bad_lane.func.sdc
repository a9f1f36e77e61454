# Lane constraints with faults, for the flow check's own test (ps, fF)

# Name a port that the lane does not have, and leave every input and output
# without a delay, so ret_ and ant_out_ paths are unconstrained
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
create_clock -name clk_rif -period 8138 [get_ports clk_rif]
set_input_delay -clock clk_core 500 [get_ports bc_missing]
