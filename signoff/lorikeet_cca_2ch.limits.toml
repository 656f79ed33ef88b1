# Lorikeet-CCA two-chain part (LANES = 1): the specification's limits for the derivative, one flat level.
kind = "block"
kit = "asap7"
cells = 160000                 # twice the estimate of 80,000 cells at LANES = 1 (a lane 55,600, shared 24,300)

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 1.2
fakeregfile_128x64 = 0.6
fakeregfile_64x64 = 0.6
fakeregfile_32x46 = 0.6

# Clocks. The first entry that matches binds, so each functional clock names its mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.69444            # 1.44 GHz
uncertainty_ns = [0.008, 0.02084]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 3.125              # 320 MHz
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock port
uncertainty_ns = [0.008, 0.3]

# Port budgets, from the mean clock arrival at the port registers.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: every chain at the full input rate.
[[goal]]
figure = "bench_frame_latency_cycles"
max = 2200

[[goal]]
figure = "bench_frames_lost"
max = 0
