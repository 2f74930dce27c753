# Sign-off configuration of the 2,048-page slice, qm_slice_p2048
include = "signoff/qm_slice_p2048.limits.toml"
design = "designs/qm_slice_p2048.json"

# Outline of the derivative: 56.376 x 225.18 um, the synthesized cells with
# scan flops and banks at 54.0% of the 55.296 x 224.10 um core
[[goal]]
figure = "die_area_um2"
max = 12760

[files]
synth = "build/qm_slice_p2048/1_synth.v"
odb = "build/qm_slice_p2048/6_final.odb"
gds = "build/qm_slice_p2048/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Slice ports face registers in the top; the budgets leave the top's wiring
# 40% of the period on either side.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL declares the ports and ties the outputs low, and scan_en, which the RTL uses only on clock gates, now also selects every scan input"

# Shift: the tester's pins settle within 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Clock-domain crossings of the ring node: a request level from cfg_clk and an
# acknowledge level back, each through a two-stage synchronizer, with the
# access fields and the read data held stable behind them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "handshake levels of the ring node, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset as the ring side sees it, through a two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
to = ["u_config.class_codes", "u_ring_node.read_hold"]
reason = "register number, write data and write flag are held while the request is raised, and the clk side uses them only when the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
to = ["u_ring_node.reg_wdata"]
reason = "read data held in the clk domain before the acknowledge rises, and loaded on cfg_clk only once the synchronized acknowledge is high"
