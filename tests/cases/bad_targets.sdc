# Constraints of the targets check's bad case (ps)

source /opt/signoff/sdc.tcl

create_clock -name clk_core -period 1017.25 [get_ports clk_core]
