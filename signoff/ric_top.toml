include = ["signoff/ric_top.limits.toml", "signoff/ric_top.sources.toml"]
design = "designs/ric_top.json"

# Each clk_rif is clk_core divided by eight outside the block, with coinciding
# edges; they are timed as related clocks with no synchronizer
related_clocks = [["clk_core", "clk_rif0", "clk_rif1", "clk_rif2", "clk_rif3", "clk_rif4", "clk_rif5", "clk_rif6", "clk_rif7"]]

[[mode]]
name = "func"
sdc = ["constraints/ric_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ric_top.shift.sdc"]

[files]
synth = "build/ric_top/1_synth.v"
odb = "build/ric_top/6_final.odb"
gds = "build/ric_top/6_final.gds"

# Budgets of the ports that the specification leaves to the implementation

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "frame_strobe", "ant_in*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The lane's views, committed (make lane-views) from its routed and extracted
# database, one corner to a session; make check-lane-views holds the built
# lane's views to them
[[macro]]
name = "ric_lane"
lef = "flow/ric_lane/views/ric_lane.lef"
gds = "build/ric_lane/6_final.gds"
lib = { slow = "flow/ric_lane/views/ric_lane_slow.lib", typical = "flow/ric_lane/views/ric_lane_typical.lib", fast = "flow/ric_lane/views/ric_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "the register interface accepts and ignores HBURST and HPROT and serves bursts as single transfers; a transfer starts on HTRANS[1] alone, NONSEQ and SEQ alike (interface, top ports)"

# Crossings between hclk and clk_core, and the resets, as the AHB-Lite slave
# and the resets of the interface give them

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_bridge.acknowledge"]
reason = "the bridge's request toggle (hclk) and acknowledge toggle (clk_core), each taken into the other domain by a two-stage synchronizer (interface, AHB-Lite slave)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
reason = "the transfer's address, data and direction, held in hclk from the request toggle until the acknowledge returns, and taken into clk_core behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_rdata", "u_ahb_bridge.response_err"]
reason = "the read data and error flag, held in clk_core from the acknowledge toggle until the next request, and taken into hclk behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.capture", "u_ahb_slave.u_core_reset_sync.capture"]
reason = "the core reset reaches clk_core and the hclk half of the bridge through reset synchronizers, which clear at once and release after two clock edges (interface, resets)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_bridge.u_host_reset_sync.capture"]
reason = "the AHB reset, released on hclk by the host, reaches the clk_core half of the bridge through a reset synchronizer (interface, resets)"

[[crossing]]
scheme = "reset"
from = ["rst_rif_n"]
to = ["g_rif[*].u_rif_reset_sync.capture"]
reason = "the rif reset reaches each clk_rif domain through a reset synchronizer of its own (interface, resets)"

