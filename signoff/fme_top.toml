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

# Scan ports in func mode, where scan_en is 0: scan_in reaches only the
# unselected input of the scan multiplexers and nothing samples scan_out. The
# tester uses them in scan shift only, where the stream budgets below hold.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Ports that the specification's budgets leave out (clocks, resets, test
# and scan ports, and every port in scan shift) get the stream budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The APB registers are word addressed, so the byte offset's two bits are
# never decoded, and the only writable register bit is CTRL bit 0.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word-addressed registers ignore the byte offset (apb_paddr[1:0]); only CTRL bit 0 is writable, so apb_pwdata[31:1] is not read"

# asynchronous inputs and clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and enter two-flop synchronizers"

# configuration transfer and status snapshot between pclk and clk: toggle
# handshakes, each toggle through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.snap_ack", "u_north.u_core_regs.cfg_ack", "u_north.u_core_regs.cfg_valid", "u_north.u_core_regs.snap_req"]
reason = "toggle request and acknowledge of the configuration transfer and the status snapshot, and the configured flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_abort_en_held"]
to = ["u_north.u_core_regs.cfg_abort_en"]
reason = "held in pclk from the CTRL write until the acknowledge returns; the core register loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_north.u_core_regs.snap_status", "u_north.u_core_regs.snap_results", "u_north.u_core_regs.snap_query_errors", "u_north.u_core_regs.snap_load_errors"]
to = ["u_apb.status_copy", "u_apb.results_copy", "u_apb.query_errors_copy", "u_apb.load_errors_copy"]
reason = "status snapshot held in clk while the request is open; the APB copies load only when the synchronized snapshot request toggles"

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

# Supply feed points for the IR-drop check: one bump per rail every 50 um,
# each moved onto the nearest M9 strap of its net. Generated by
# scripts/bump_sources.py from the top's power grid.
[power]
sources.VDD = [["M9", 6.28, 12.5], ["M9", 71.08, 12.5], ["M9", 114.28, 12.5], ["M9", 157.48, 12.5], ["M9", 222.28, 12.5], ["M9", 265.48, 12.5], ["M9", 308.68, 12.5], ["M9", 6.28, 62.5], ["M9", 71.08, 62.5], ["M9", 114.28, 62.5], ["M9", 157.48, 62.5], ["M9", 222.28, 62.5], ["M9", 265.48, 62.5], ["M9", 308.68, 62.5], ["M9", 6.28, 112.5], ["M9", 71.08, 112.5], ["M9", 114.28, 112.5], ["M9", 157.48, 112.5], ["M9", 222.28, 112.5], ["M9", 265.48, 112.5], ["M9", 308.68, 112.5], ["M9", 6.28, 162.5], ["M9", 71.08, 162.5], ["M9", 114.28, 162.5], ["M9", 157.48, 162.5], ["M9", 222.28, 162.5], ["M9", 265.48, 162.5], ["M9", 308.68, 162.5], ["M9", 6.28, 212.5], ["M9", 71.08, 212.5], ["M9", 114.28, 212.5], ["M9", 157.48, 212.5], ["M9", 222.28, 212.5], ["M9", 265.48, 212.5], ["M9", 308.68, 212.5], ["M9", 6.28, 262.5], ["M9", 71.08, 262.5], ["M9", 114.28, 262.5], ["M9", 157.48, 262.5], ["M9", 222.28, 262.5], ["M9", 265.48, 262.5], ["M9", 308.68, 262.5], ["M9", 6.28, 312.5], ["M9", 71.08, 312.5], ["M9", 114.28, 312.5], ["M9", 157.48, 312.5], ["M9", 222.28, 312.5], ["M9", 265.48, 312.5], ["M9", 308.68, 312.5], ["M9", 6.28, 362.5], ["M9", 71.08, 362.5], ["M9", 114.28, 362.5], ["M9", 157.48, 362.5], ["M9", 222.28, 362.5], ["M9", 265.48, 362.5], ["M9", 308.68, 362.5], ["M9", 6.28, 412.5], ["M9", 71.08, 412.5], ["M9", 114.28, 412.5], ["M9", 157.48, 412.5], ["M9", 222.28, 412.5], ["M9", 265.48, 412.5], ["M9", 308.68, 412.5], ["M9", 6.28, 462.5], ["M9", 71.08, 462.5], ["M9", 114.28, 462.5], ["M9", 157.48, 462.5], ["M9", 222.28, 462.5], ["M9", 265.48, 462.5], ["M9", 308.68, 462.5], ["M9", 6.28, 512.5], ["M9", 71.08, 512.5], ["M9", 114.28, 512.5], ["M9", 157.48, 512.5], ["M9", 222.28, 512.5], ["M9", 265.48, 512.5], ["M9", 308.68, 512.5], ["M9", 6.28, 562.5], ["M9", 71.08, 562.5], ["M9", 114.28, 562.5], ["M9", 157.48, 562.5], ["M9", 222.28, 562.5], ["M9", 265.48, 562.5], ["M9", 308.68, 562.5], ["M9", 6.28, 612.5], ["M9", 71.08, 612.5], ["M9", 114.28, 612.5], ["M9", 157.48, 612.5], ["M9", 222.28, 612.5], ["M9", 265.48, 612.5], ["M9", 308.68, 612.5], ["M9", 6.28, 662.5], ["M9", 71.08, 662.5], ["M9", 114.28, 662.5], ["M9", 157.48, 662.5], ["M9", 222.28, 662.5], ["M9", 265.48, 662.5], ["M9", 308.68, 662.5]]
sources.VSS = [["M9", 46.28, 37.5], ["M9", 89.48, 37.5], ["M9", 132.68, 37.5], ["M9", 197.48, 37.5], ["M9", 240.68, 37.5], ["M9", 283.88, 37.5], ["M9", 46.28, 87.5], ["M9", 89.48, 87.5], ["M9", 132.68, 87.5], ["M9", 197.48, 87.5], ["M9", 240.68, 87.5], ["M9", 283.88, 87.5], ["M9", 46.28, 137.5], ["M9", 89.48, 137.5], ["M9", 132.68, 137.5], ["M9", 197.48, 137.5], ["M9", 240.68, 137.5], ["M9", 283.88, 137.5], ["M9", 46.28, 187.5], ["M9", 89.48, 187.5], ["M9", 132.68, 187.5], ["M9", 197.48, 187.5], ["M9", 240.68, 187.5], ["M9", 283.88, 187.5], ["M9", 46.28, 237.5], ["M9", 89.48, 237.5], ["M9", 132.68, 237.5], ["M9", 197.48, 237.5], ["M9", 240.68, 237.5], ["M9", 283.88, 237.5], ["M9", 46.28, 287.5], ["M9", 89.48, 287.5], ["M9", 132.68, 287.5], ["M9", 197.48, 287.5], ["M9", 240.68, 287.5], ["M9", 283.88, 287.5], ["M9", 46.28, 337.5], ["M9", 89.48, 337.5], ["M9", 132.68, 337.5], ["M9", 197.48, 337.5], ["M9", 240.68, 337.5], ["M9", 283.88, 337.5], ["M9", 46.28, 387.5], ["M9", 89.48, 387.5], ["M9", 132.68, 387.5], ["M9", 197.48, 387.5], ["M9", 240.68, 387.5], ["M9", 283.88, 387.5], ["M9", 46.28, 437.5], ["M9", 89.48, 437.5], ["M9", 132.68, 437.5], ["M9", 197.48, 437.5], ["M9", 240.68, 437.5], ["M9", 283.88, 437.5], ["M9", 46.28, 487.5], ["M9", 89.48, 487.5], ["M9", 132.68, 487.5], ["M9", 197.48, 487.5], ["M9", 240.68, 487.5], ["M9", 283.88, 487.5], ["M9", 46.28, 537.5], ["M9", 89.48, 537.5], ["M9", 132.68, 537.5], ["M9", 197.48, 537.5], ["M9", 240.68, 537.5], ["M9", 283.88, 537.5], ["M9", 46.28, 587.5], ["M9", 89.48, 587.5], ["M9", 132.68, 587.5], ["M9", 197.48, 587.5], ["M9", 240.68, 587.5], ["M9", 283.88, 587.5], ["M9", 46.28, 637.5], ["M9", 89.48, 637.5], ["M9", 132.68, 637.5], ["M9", 197.48, 637.5], ["M9", 240.68, 637.5], ["M9", 283.88, 637.5], ["M9", 46.28, 687.5], ["M9", 89.48, 687.5], ["M9", 132.68, 687.5], ["M9", 197.48, 687.5], ["M9", 240.68, 687.5], ["M9", 283.88, 687.5]]
