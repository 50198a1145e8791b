# cre_top, with the four slices as hardened blocks
# The bump feed points ([power] sources) are written by make bumps from the
# top's M9 straps, so they follow the die and the grid of the current layout.
include = ["signoff/cre_top.limits.toml", "build/flow/cre_top/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/cre_top/synth.v"
def = "build/flow/cre_top/cre_top_final.def"
gds = "build/flow/cre_top/results/asap7/cre_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cre_top_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_top_shift.sdc"]

# Port budgets beyond the specification's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.190]
output_ns = [0.0, 0.190]

[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Slice and memories
[[macro]]
name = "cre_slice"
lef = "build/flow/cre_slice/views/cre_slice.lef"
gds = "build/flow/cre_slice/results/asap7/cre_slice/base/6_final.gds"
lib = { slow = "build/flow/cre_slice/views/cre_slice_slow.lib", typical = "build/flow/cre_slice/views/cre_slice_typical.lib", fast = "build/flow/cre_slice/views/cre_slice_fast.lib" }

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

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Reserved fields
[[allow]]
what = "unread_input"
names = ["ntf_data[16]", "ntf_data[17]", "ntf_data[18]", "ntf_data[19]", "ntf_data[20]", "ntf_data[21]", "ntf_data[22]", "ntf_data[23]", "ntf_data[24]", "ntf_data[25]", "ntf_data[26]", "ntf_data[27]", "ntf_data[28]", "ntf_data[29]", "ntf_data[30]", "ntf_data[31]", "ntf_data[41]", "ntf_data[42]", "ntf_data[43]", "ntf_data[44]", "ntf_data[45]", "ntf_data[46]", "ntf_data[47]", "ntf_data[88]", "ntf_data[89]", "ntf_data[90]", "ntf_data[91]", "ntf_data[92]", "ntf_data[93]", "ntf_data[94]", "ntf_data[95]", "ntf_data[106]", "ntf_data[107]", "ntf_data[108]", "ntf_data[109]", "ntf_data[110]", "ntf_data[111]", "ntf_data[120]", "ntf_data[121]", "ntf_data[122]", "ntf_data[123]"]
reason = "reserved bits of the notification word ([123:120], [111:106], [95:88], [47:41]) and the global write value's bits 31:16, which no register holds; the interface specifies that they are ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.gray_ts"]
reason = "Gray-coded time count from clk_ts, two flops a bit, taken only after two equal samples"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ts_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL has the ports, with outputs of the top's own chains tied low"
