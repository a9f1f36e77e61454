include = "signoff/ric_lane.limits.toml"
design = "designs/ric_lane.json"

# clk_rif is clk_core divided by eight outside the block, with coinciding
# edges, and the two are timed as related clocks with no synchronizer
related_clocks = [["clk_rif", "clk_core"]]

[[mode]]
name = "func"
sdc = ["constraints/ric_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ric_lane.shift.sdc"]

# Port budgets, split from the top's hops as the lane's SDC derives them

[[timing.port]]
name = "ant_in*"
modes = ["func"]
input_ns = [0.4, 3.8]

[[timing.port]]
name = ["bc_*", "rst_core_n", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "rst_rif_n"
modes = ["func"]
input_ns = [0.02, 1.0]

[[timing.port]]
name = "ant_out*"
modes = ["func"]
output_ns = [0.0, 3.45]

[[timing.port]]
name = ["ret_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "bc_*", "rst_core_n", "rst_rif_n", "ant_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ret_*", "scan_out*", "ant_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/ric_lane/1_synth.v"
odb = "build/ric_lane/6_final.odb"
gds = "build/ric_lane/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["bc_word[56]", "bc_word[57]", "bc_word[58]", "bc_word[59]", "bc_word[60]", "bc_word[61]", "bc_word[62]", "bc_word[63]"]
reason = "no kind of lane bus word uses bits 63 to 56 (interface, lane bus); the bus keeps its 64-bit words"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a port of the plan's lane interface; the lane's clocks arrive already multiplexed from the top and its clock gates take scan_en, so the lane needs no test mode"
