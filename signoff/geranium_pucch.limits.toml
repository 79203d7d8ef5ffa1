kind = "block"
kit = "asap7"
cells = 106000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[goal]]
figure = "bench_ingress_cycles_per_100_re"
max = 500

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 3500

[[goal]]
figure = "die_area_um2"
max = 68440
