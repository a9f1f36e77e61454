# Functional constraints with clk_core tightened

source constraints/ric_top.func.sdc

# Raise the clk_core setup uncertainty from 30 to 600 ps. Every register path
# of the lanes and the top then misses setup, so flat timing must fail.
set_clock_uncertainty -setup 600 [get_clocks clk_core]
