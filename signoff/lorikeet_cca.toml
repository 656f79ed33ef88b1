include = "signoff/lorikeet_cca.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lorikeet_cca.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's models OR a write into the old word or lack the two-port pins, so the project's own stand in.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement; the RTL ties scan_out low"

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# Shift mode keeps the functional budgets on the functional ports, so they stay bounded with their hold checks.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports take half the period of their clock: 5 ns in shift, and in func (where they carry no
# data) half of clk_core's period, which the slower chains' budgets exceed.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

# COVERAGE
# Cases in tests/cases/coverage_* come from tests/gen_coverage_cases.py.
[[extra_bench]]
top = "coverage_tb"
files = ["tb/coverage_tb.sv"]
plusargs = ["+test=saturate", "+test=clear"]

[[coverage.exclude]]
module = "fft_twiddle_w1024"
text = ["default: {cos_first, sin_first} <= 'x"]
reason = "radius is exponent[7:0], or 256 minus it when bit 7 is set, so it stays within 0 to 128 and no input reaches the default arm"
