# Grus-FME top level: limits from the specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic is about 16,000 cells; this is the ceiling
cells = 32000

[limits]
# the 3% static drop is shared: 2% at the top, 1% in each tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# through-bus from the image signal processor
[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# through-bus to the distant consumer
[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 0.69]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# query stream
[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# load stream
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained matching rate of the top-level workload, all lanes together:
# at least half the peak of 32 dimensions per cycle, with one lane a tile
# (LANES = 1, set after trial synthesis)
[[goal]]
figure = "bench_dims_per_cycle"
min = 16.0

# the through-bus keeps exactly three core-clock stages
[[goal]]
figure = "bench_thru_latency_cycles"
min = 3
max = 3

# die outline fixed at RTL freeze (329.562 x 690.930 um)
[[goal]]
figure = "die_area_um2"
max = 227710
