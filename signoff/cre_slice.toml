# cre_slice, the hardened partition placed four times at the top
include = "signoff/cre_slice.limits.toml"
design = "designs/cre_slice.json"

[files]
synth = "build/synth/cre_slice/synth.v"
def = "build/flow/cre_slice/cre_slice_final.def"
gds = "build/flow/cre_slice/results/asap7/cre_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cre_slice_boundary.sdc", "constraints/cre_slice_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_slice_boundary.sdc", "constraints/cre_slice_shift.sdc"]

# Port budgets
# The top's strip registers launch and capture every slice port, and take
# 380 ps of each cycle in functional mode.
[[timing.port]]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The slice is tested where it stands, so the top's spill queues need their
# model in the slice's bench too.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL has the ports, with outputs tied low"
