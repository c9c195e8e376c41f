# Grus-FME match tile: limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 23,000 cells; this is the ceiling
cells = 46000

[limits]
# the 3% static drop is shared: 1% in the tile, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# per-macro power for IR analysis (estimates)
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_64x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# tile outline fixed at RTL freeze (122.688 x 157.680 um, 54% utilization)
[[goal]]
figure = "die_area_um2"
max = 19346
