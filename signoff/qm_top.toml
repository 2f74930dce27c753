# Sign-off configuration of the top level, qm_top, with eight hardened slices
include = "signoff/qm_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/qm_top/1_synth.v"
odb = "build/qm_top/6_final.odb"
gds = "build/qm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "qm_slice"
lef = "build/qm_slice/views/qm_slice.lef"
gds = "build/qm_slice/6_final.gds"
lib = { slow = "build/qm_slice/views/qm_slice_slow.lib", fast = "build/qm_slice/views/qm_slice_fast.lib", typical = "build/qm_slice/views/qm_slice_typical.lib" }

# The scan controls change only between patterns and are held in functional
# mode; the flow times them with an early arrival.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, mode and reset pins in functional mode: the scan pins are timed
# against clk as a tester drives them; the resets are asynchronous and bounded
# by their own maximum delays.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift: the tester's pins settle within 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after placement; the RTL declares the ports and ties the top's outputs low, and scan_en now also selects every scan input"
