# Rosestone-POLC top level with its metal-only change: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_64x256 = 1.0
fakeram7_128x64 = 1.0
fakeregfile_32x46 = 1.0

[[goal]]
figure = "bench_frame_cycles"
max = 2400

[[goal]]
figure = "bench_latency_cycles"
max = 128

[[goal]]
figure = "die_area_um2"
max = 250928
