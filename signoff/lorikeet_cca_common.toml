[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 1.1 gates every macro clock pin by its enable, and the workload's power must come down from the
# 382.6 mW of release 1.0 (run F4) to this bound.
[[goal]]
figure = "power_mw"
max = 290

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

# CROSSINGS
# Every crossing between the three clock domains and every reset pin, by scheme. The FIFO, bridge and reset
# synchronisers are described in the specification's sample FIFO, register block and reset sections.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wgray", "u_fifo.rgray", "u_fifo.ovf_toggle", "u_bridge.req_held", "u_bridge.ack_core"]
reason = "Gray-coded FIFO pointers, the overflow toggle and the bridge's request and acknowledge levels, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta"]
reason = "the core reset pin, asynchronous, into its own domain's reset synchroniser; the scan-mode bypass is closed while scan_mode is low"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_smp.meta"]
reason = "the sample reset pin, asynchronous, into its own domain's reset synchroniser; the scan-mode bypass is closed while scan_mode is low"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.meta"]
reason = "the register reset pin, asynchronous, into its own domain's reset synchroniser; the scan-mode bypass is closed while scan_mode is low"

[[crossing]]
scheme = "reset"
from = ["u_fifo.w_hold_q", "u_rst_core.sync", "u_rst_reg.sync"]
reason = "a domain's synchronised reset state, a level, into a synchroniser of another domain, which holds the FIFO pointers at zero or drops a pending register access"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.mem"]
to = ["u_fifo.r_data_n"]
reason = "FIFO words, read in the core domain only once the synchronised write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_core"]
to = ["u_bridge.reg_rdata"]
reason = "read data held still through the handshake, loaded in the register domain once the synchronised acknowledge allows it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.write_held", "u_bridge.wdata_held", "u_bridge.addr_held"]
to = ["u_bridge.acc_write", "u_bridge.acc_wdata", "u_bridge.acc_addr"]
reason = "request fields held still through the handshake, loaded in the core domain once the synchronised request allows it"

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
