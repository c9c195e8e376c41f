include = "signoff/fme_top.limits.toml"
design = "design.json"
# a flat run of the top holds about 200,000 cells
patience = 3

[files]
synth = "build/fme_top/1_synth.v"
odb = "build/fme_top/9_final.odb"
gds = "build/fme_top/9_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_top/shift.sdc"]

# memories and the hardened tile
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fme_tile"
lef = "build/fme_tile/fme_tile.lef"
gds = "build/fme_tile/9_final.gds"
lib = { slow = "build/fme_tile/fme_tile_slow.lib", fast = "build/fme_tile/fme_tile_fast.lib", typical = "build/fme_tile/fme_tile_typical.lib" }

# Ports that the specification's budgets leave out (clocks, resets, test
# and scan ports, and every port in scan shift) get the stream budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# asynchronous inputs and clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and enter two-flop synchronizers"

# scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by the flow after placement"

# Coverage exclusions: code that no input reaches. An exclusion selects whole
# lines, so a reachable arm on the same line leaves the count with it.
[[coverage.exclude]]
module = "fme_bank"
text = ["if (!store_valid || !store_blocked)", "if (wait_count == 3'd7)"]
reason = "a store waits only while a crossbar read holds its SRAM, and a load is accepted only when no query is in flight, so no store ever waits and the counter stays at zero (the reset arm on line 84 is covered)"

[[coverage.exclude]]
module = "fme_fp32_add"
text = ["total_plus_one[25] ?"]
reason = "total_plus_one is two 24-bit significands plus one, at most 2^25 - 1, so bit 25 is never set (the other arm of both lines is covered)"

[[coverage.exclude]]
module = "fme_dispatch"
text = ["default: begin"]
reason = "the state register holds one of the five enumerated codes from reset on, so no input leads to the others"

[[coverage.exclude]]
module = "fme_loader"
text = ["default: begin"]
reason = "the state register holds one of the three enumerated codes from reset on, so no input leads to the fourth"
