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
# whose 16 um pad feeds every M9 strap of its net under it at four points.
# Generated by scripts/bump_sources.py from the top's power grid.
[power]
sources.VDD = [["M9", 17.08, 6.5], ["M9", 17.08, 10.5], ["M9", 17.08, 14.5], ["M9", 17.08, 18.5], ["M9", 6.28, 6.5], ["M9", 6.28, 10.5], ["M9", 6.28, 14.5], ["M9", 6.28, 18.5], ["M9", 71.08, 6.5], ["M9", 71.08, 10.5], ["M9", 71.08, 14.5], ["M9", 71.08, 18.5], ["M9", 60.28, 6.5], ["M9", 60.28, 10.5], ["M9", 60.28, 14.5], ["M9", 60.28, 18.5], ["M9", 114.28, 6.5], ["M9", 114.28, 10.5], ["M9", 114.28, 14.5], ["M9", 114.28, 18.5], ["M9", 168.28, 6.5], ["M9", 168.28, 10.5], ["M9", 168.28, 14.5], ["M9", 168.28, 18.5], ["M9", 157.48, 6.5], ["M9", 157.48, 10.5], ["M9", 157.48, 14.5], ["M9", 157.48, 18.5], ["M9", 211.48, 6.5], ["M9", 211.48, 10.5], ["M9", 211.48, 14.5], ["M9", 211.48, 18.5], ["M9", 265.48, 6.5], ["M9", 265.48, 10.5], ["M9", 265.48, 14.5], ["M9", 265.48, 18.5], ["M9", 254.68, 6.5], ["M9", 254.68, 10.5], ["M9", 254.68, 14.5], ["M9", 254.68, 18.5], ["M9", 319.48, 6.5], ["M9", 319.48, 10.5], ["M9", 319.48, 14.5], ["M9", 319.48, 18.5], ["M9", 308.68, 6.5], ["M9", 308.68, 10.5], ["M9", 308.68, 14.5], ["M9", 308.68, 18.5], ["M9", 17.08, 56.5], ["M9", 17.08, 60.5], ["M9", 17.08, 64.5], ["M9", 17.08, 68.5], ["M9", 6.28, 56.5], ["M9", 6.28, 60.5], ["M9", 6.28, 64.5], ["M9", 6.28, 68.5], ["M9", 71.08, 56.5], ["M9", 71.08, 60.5], ["M9", 71.08, 64.5], ["M9", 71.08, 68.5], ["M9", 60.28, 56.5], ["M9", 60.28, 60.5], ["M9", 60.28, 64.5], ["M9", 60.28, 68.5], ["M9", 114.28, 56.5], ["M9", 114.28, 60.5], ["M9", 114.28, 64.5], ["M9", 114.28, 68.5], ["M9", 168.28, 56.5], ["M9", 168.28, 60.5], ["M9", 168.28, 64.5], ["M9", 168.28, 68.5], ["M9", 157.48, 56.5], ["M9", 157.48, 60.5], ["M9", 157.48, 64.5], ["M9", 157.48, 68.5], ["M9", 211.48, 56.5], ["M9", 211.48, 60.5], ["M9", 211.48, 64.5], ["M9", 211.48, 68.5], ["M9", 265.48, 56.5], ["M9", 265.48, 60.5], ["M9", 265.48, 64.5], ["M9", 265.48, 68.5], ["M9", 254.68, 56.5], ["M9", 254.68, 60.5], ["M9", 254.68, 64.5], ["M9", 254.68, 68.5], ["M9", 319.48, 56.5], ["M9", 319.48, 60.5], ["M9", 319.48, 64.5], ["M9", 319.48, 68.5], ["M9", 308.68, 56.5], ["M9", 308.68, 60.5], ["M9", 308.68, 64.5], ["M9", 308.68, 68.5], ["M9", 17.08, 106.5], ["M9", 17.08, 110.5], ["M9", 17.08, 114.5], ["M9", 17.08, 118.5], ["M9", 6.28, 106.5], ["M9", 6.28, 110.5], ["M9", 6.28, 114.5], ["M9", 6.28, 118.5], ["M9", 71.08, 106.5], ["M9", 71.08, 110.5], ["M9", 71.08, 114.5], ["M9", 71.08, 118.5], ["M9", 60.28, 106.5], ["M9", 60.28, 110.5], ["M9", 60.28, 114.5], ["M9", 60.28, 118.5], ["M9", 114.28, 106.5], ["M9", 114.28, 110.5], ["M9", 114.28, 114.5], ["M9", 114.28, 118.5], ["M9", 168.28, 106.5], ["M9", 168.28, 110.5], ["M9", 168.28, 114.5], ["M9", 168.28, 118.5], ["M9", 157.48, 106.5], ["M9", 157.48, 110.5], ["M9", 157.48, 114.5], ["M9", 157.48, 118.5], ["M9", 211.48, 106.5], ["M9", 211.48, 110.5], ["M9", 211.48, 114.5], ["M9", 211.48, 118.5], ["M9", 265.48, 106.5], ["M9", 265.48, 110.5], ["M9", 265.48, 114.5], ["M9", 265.48, 118.5], ["M9", 254.68, 106.5], ["M9", 254.68, 110.5], ["M9", 254.68, 114.5], ["M9", 254.68, 118.5], ["M9", 319.48, 106.5], ["M9", 319.48, 110.5], ["M9", 319.48, 114.5], ["M9", 319.48, 118.5], ["M9", 308.68, 106.5], ["M9", 308.68, 110.5], ["M9", 308.68, 114.5], ["M9", 308.68, 118.5], ["M9", 17.08, 156.5], ["M9", 17.08, 160.5], ["M9", 17.08, 164.5], ["M9", 17.08, 168.5], ["M9", 6.28, 156.5], ["M9", 6.28, 160.5], ["M9", 6.28, 164.5], ["M9", 6.28, 168.5], ["M9", 71.08, 156.5], ["M9", 71.08, 160.5], ["M9", 71.08, 164.5], ["M9", 71.08, 168.5], ["M9", 60.28, 156.5], ["M9", 60.28, 160.5], ["M9", 60.28, 164.5], ["M9", 60.28, 168.5], ["M9", 114.28, 156.5], ["M9", 114.28, 160.5], ["M9", 114.28, 164.5], ["M9", 114.28, 168.5], ["M9", 168.28, 156.5], ["M9", 168.28, 160.5], ["M9", 168.28, 164.5], ["M9", 168.28, 168.5], ["M9", 157.48, 156.5], ["M9", 157.48, 160.5], ["M9", 157.48, 164.5], ["M9", 157.48, 168.5], ["M9", 211.48, 156.5], ["M9", 211.48, 160.5], ["M9", 211.48, 164.5], ["M9", 211.48, 168.5], ["M9", 265.48, 156.5], ["M9", 265.48, 160.5], ["M9", 265.48, 164.5], ["M9", 265.48, 168.5], ["M9", 254.68, 156.5], ["M9", 254.68, 160.5], ["M9", 254.68, 164.5], ["M9", 254.68, 168.5], ["M9", 319.48, 156.5], ["M9", 319.48, 160.5], ["M9", 319.48, 164.5], ["M9", 319.48, 168.5], ["M9", 308.68, 156.5], ["M9", 308.68, 160.5], ["M9", 308.68, 164.5], ["M9", 308.68, 168.5], ["M9", 17.08, 206.5], ["M9", 17.08, 210.5], ["M9", 17.08, 214.5], ["M9", 17.08, 218.5], ["M9", 6.28, 206.5], ["M9", 6.28, 210.5], ["M9", 6.28, 214.5], ["M9", 6.28, 218.5], ["M9", 71.08, 206.5], ["M9", 71.08, 210.5], ["M9", 71.08, 214.5], ["M9", 71.08, 218.5], ["M9", 60.28, 206.5], ["M9", 60.28, 210.5], ["M9", 60.28, 214.5], ["M9", 60.28, 218.5], ["M9", 114.28, 206.5], ["M9", 114.28, 210.5], ["M9", 114.28, 214.5], ["M9", 114.28, 218.5], ["M9", 168.28, 206.5], ["M9", 168.28, 210.5], ["M9", 168.28, 214.5], ["M9", 168.28, 218.5], ["M9", 157.48, 206.5], ["M9", 157.48, 210.5], ["M9", 157.48, 214.5], ["M9", 157.48, 218.5], ["M9", 211.48, 206.5], ["M9", 211.48, 210.5], ["M9", 211.48, 214.5], ["M9", 211.48, 218.5], ["M9", 265.48, 206.5], ["M9", 265.48, 210.5], ["M9", 265.48, 214.5], ["M9", 265.48, 218.5], ["M9", 254.68, 206.5], ["M9", 254.68, 210.5], ["M9", 254.68, 214.5], ["M9", 254.68, 218.5], ["M9", 319.48, 206.5], ["M9", 319.48, 210.5], ["M9", 319.48, 214.5], ["M9", 319.48, 218.5], ["M9", 308.68, 206.5], ["M9", 308.68, 210.5], ["M9", 308.68, 214.5], ["M9", 308.68, 218.5], ["M9", 17.08, 256.5], ["M9", 17.08, 260.5], ["M9", 17.08, 264.5], ["M9", 17.08, 268.5], ["M9", 6.28, 256.5], ["M9", 6.28, 260.5], ["M9", 6.28, 264.5], ["M9", 6.28, 268.5], ["M9", 71.08, 256.5], ["M9", 71.08, 260.5], ["M9", 71.08, 264.5], ["M9", 71.08, 268.5], ["M9", 60.28, 256.5], ["M9", 60.28, 260.5], ["M9", 60.28, 264.5], ["M9", 60.28, 268.5], ["M9", 114.28, 256.5], ["M9", 114.28, 260.5], ["M9", 114.28, 264.5], ["M9", 114.28, 268.5], ["M9", 168.28, 256.5], ["M9", 168.28, 260.5], ["M9", 168.28, 264.5], ["M9", 168.28, 268.5], ["M9", 157.48, 256.5], ["M9", 157.48, 260.5], ["M9", 157.48, 264.5], ["M9", 157.48, 268.5], ["M9", 211.48, 256.5], ["M9", 211.48, 260.5], ["M9", 211.48, 264.5], ["M9", 211.48, 268.5], ["M9", 265.48, 256.5], ["M9", 265.48, 260.5], ["M9", 265.48, 264.5], ["M9", 265.48, 268.5], ["M9", 254.68, 256.5], ["M9", 254.68, 260.5], ["M9", 254.68, 264.5], ["M9", 254.68, 268.5], ["M9", 319.48, 256.5], ["M9", 319.48, 260.5], ["M9", 319.48, 264.5], ["M9", 319.48, 268.5], ["M9", 308.68, 256.5], ["M9", 308.68, 260.5], ["M9", 308.68, 264.5], ["M9", 308.68, 268.5], ["M9", 17.08, 306.5], ["M9", 17.08, 310.5], ["M9", 17.08, 314.5], ["M9", 17.08, 318.5], ["M9", 6.28, 306.5], ["M9", 6.28, 310.5], ["M9", 6.28, 314.5], ["M9", 6.28, 318.5], ["M9", 71.08, 306.5], ["M9", 71.08, 310.5], ["M9", 71.08, 314.5], ["M9", 71.08, 318.5], ["M9", 60.28, 306.5], ["M9", 60.28, 310.5], ["M9", 60.28, 314.5], ["M9", 60.28, 318.5], ["M9", 114.28, 306.5], ["M9", 114.28, 310.5], ["M9", 114.28, 314.5], ["M9", 114.28, 318.5], ["M9", 168.28, 306.5], ["M9", 168.28, 310.5], ["M9", 168.28, 314.5], ["M9", 168.28, 318.5], ["M9", 157.48, 306.5], ["M9", 157.48, 310.5], ["M9", 157.48, 314.5], ["M9", 157.48, 318.5], ["M9", 211.48, 306.5], ["M9", 211.48, 310.5], ["M9", 211.48, 314.5], ["M9", 211.48, 318.5], ["M9", 265.48, 306.5], ["M9", 265.48, 310.5], ["M9", 265.48, 314.5], ["M9", 265.48, 318.5], ["M9", 254.68, 306.5], ["M9", 254.68, 310.5], ["M9", 254.68, 314.5], ["M9", 254.68, 318.5], ["M9", 319.48, 306.5], ["M9", 319.48, 310.5], ["M9", 319.48, 314.5], ["M9", 319.48, 318.5], ["M9", 308.68, 306.5], ["M9", 308.68, 310.5], ["M9", 308.68, 314.5], ["M9", 308.68, 318.5], ["M9", 17.08, 356.5], ["M9", 17.08, 360.5], ["M9", 17.08, 364.5], ["M9", 17.08, 368.5], ["M9", 6.28, 356.5], ["M9", 6.28, 360.5], ["M9", 6.28, 364.5], ["M9", 6.28, 368.5], ["M9", 71.08, 356.5], ["M9", 71.08, 360.5], ["M9", 71.08, 364.5], ["M9", 71.08, 368.5], ["M9", 60.28, 356.5], ["M9", 60.28, 360.5], ["M9", 60.28, 364.5], ["M9", 60.28, 368.5], ["M9", 114.28, 356.5], ["M9", 114.28, 360.5], ["M9", 114.28, 364.5], ["M9", 114.28, 368.5], ["M9", 168.28, 356.5], ["M9", 168.28, 360.5], ["M9", 168.28, 364.5], ["M9", 168.28, 368.5], ["M9", 157.48, 356.5], ["M9", 157.48, 360.5], ["M9", 157.48, 364.5], ["M9", 157.48, 368.5], ["M9", 211.48, 356.5], ["M9", 211.48, 360.5], ["M9", 211.48, 364.5], ["M9", 211.48, 368.5], ["M9", 265.48, 356.5], ["M9", 265.48, 360.5], ["M9", 265.48, 364.5], ["M9", 265.48, 368.5], ["M9", 254.68, 356.5], ["M9", 254.68, 360.5], ["M9", 254.68, 364.5], ["M9", 254.68, 368.5], ["M9", 319.48, 356.5], ["M9", 319.48, 360.5], ["M9", 319.48, 364.5], ["M9", 319.48, 368.5], ["M9", 308.68, 356.5], ["M9", 308.68, 360.5], ["M9", 308.68, 364.5], ["M9", 308.68, 368.5], ["M9", 17.08, 406.5], ["M9", 17.08, 410.5], ["M9", 17.08, 414.5], ["M9", 17.08, 418.5], ["M9", 6.28, 406.5], ["M9", 6.28, 410.5], ["M9", 6.28, 414.5], ["M9", 6.28, 418.5], ["M9", 71.08, 406.5], ["M9", 71.08, 410.5], ["M9", 71.08, 414.5], ["M9", 71.08, 418.5], ["M9", 60.28, 406.5], ["M9", 60.28, 410.5], ["M9", 60.28, 414.5], ["M9", 60.28, 418.5], ["M9", 114.28, 406.5], ["M9", 114.28, 410.5], ["M9", 114.28, 414.5], ["M9", 114.28, 418.5], ["M9", 168.28, 406.5], ["M9", 168.28, 410.5], ["M9", 168.28, 414.5], ["M9", 168.28, 418.5], ["M9", 157.48, 406.5], ["M9", 157.48, 410.5], ["M9", 157.48, 414.5], ["M9", 157.48, 418.5], ["M9", 211.48, 406.5], ["M9", 211.48, 410.5], ["M9", 211.48, 414.5], ["M9", 211.48, 418.5], ["M9", 265.48, 406.5], ["M9", 265.48, 410.5], ["M9", 265.48, 414.5], ["M9", 265.48, 418.5], ["M9", 254.68, 406.5], ["M9", 254.68, 410.5], ["M9", 254.68, 414.5], ["M9", 254.68, 418.5], ["M9", 319.48, 406.5], ["M9", 319.48, 410.5], ["M9", 319.48, 414.5], ["M9", 319.48, 418.5], ["M9", 308.68, 406.5], ["M9", 308.68, 410.5], ["M9", 308.68, 414.5], ["M9", 308.68, 418.5], ["M9", 17.08, 456.5], ["M9", 17.08, 460.5], ["M9", 17.08, 464.5], ["M9", 17.08, 468.5], ["M9", 6.28, 456.5], ["M9", 6.28, 460.5], ["M9", 6.28, 464.5], ["M9", 6.28, 468.5], ["M9", 71.08, 456.5], ["M9", 71.08, 460.5], ["M9", 71.08, 464.5], ["M9", 71.08, 468.5], ["M9", 60.28, 456.5], ["M9", 60.28, 460.5], ["M9", 60.28, 464.5], ["M9", 60.28, 468.5], ["M9", 114.28, 456.5], ["M9", 114.28, 460.5], ["M9", 114.28, 464.5], ["M9", 114.28, 468.5], ["M9", 168.28, 456.5], ["M9", 168.28, 460.5], ["M9", 168.28, 464.5], ["M9", 168.28, 468.5], ["M9", 157.48, 456.5], ["M9", 157.48, 460.5], ["M9", 157.48, 464.5], ["M9", 157.48, 468.5], ["M9", 211.48, 456.5], ["M9", 211.48, 460.5], ["M9", 211.48, 464.5], ["M9", 211.48, 468.5], ["M9", 265.48, 456.5], ["M9", 265.48, 460.5], ["M9", 265.48, 464.5], ["M9", 265.48, 468.5], ["M9", 254.68, 456.5], ["M9", 254.68, 460.5], ["M9", 254.68, 464.5], ["M9", 254.68, 468.5], ["M9", 319.48, 456.5], ["M9", 319.48, 460.5], ["M9", 319.48, 464.5], ["M9", 319.48, 468.5], ["M9", 308.68, 456.5], ["M9", 308.68, 460.5], ["M9", 308.68, 464.5], ["M9", 308.68, 468.5], ["M9", 17.08, 506.5], ["M9", 17.08, 510.5], ["M9", 17.08, 514.5], ["M9", 17.08, 518.5], ["M9", 6.28, 506.5], ["M9", 6.28, 510.5], ["M9", 6.28, 514.5], ["M9", 6.28, 518.5], ["M9", 71.08, 506.5], ["M9", 71.08, 510.5], ["M9", 71.08, 514.5], ["M9", 71.08, 518.5], ["M9", 60.28, 506.5], ["M9", 60.28, 510.5], ["M9", 60.28, 514.5], ["M9", 60.28, 518.5], ["M9", 114.28, 506.5], ["M9", 114.28, 510.5], ["M9", 114.28, 514.5], ["M9", 114.28, 518.5], ["M9", 168.28, 506.5], ["M9", 168.28, 510.5], ["M9", 168.28, 514.5], ["M9", 168.28, 518.5], ["M9", 157.48, 506.5], ["M9", 157.48, 510.5], ["M9", 157.48, 514.5], ["M9", 157.48, 518.5], ["M9", 211.48, 506.5], ["M9", 211.48, 510.5], ["M9", 211.48, 514.5], ["M9", 211.48, 518.5], ["M9", 265.48, 506.5], ["M9", 265.48, 510.5], ["M9", 265.48, 514.5], ["M9", 265.48, 518.5], ["M9", 254.68, 506.5], ["M9", 254.68, 510.5], ["M9", 254.68, 514.5], ["M9", 254.68, 518.5], ["M9", 319.48, 506.5], ["M9", 319.48, 510.5], ["M9", 319.48, 514.5], ["M9", 319.48, 518.5], ["M9", 308.68, 506.5], ["M9", 308.68, 510.5], ["M9", 308.68, 514.5], ["M9", 308.68, 518.5], ["M9", 17.08, 556.5], ["M9", 17.08, 560.5], ["M9", 17.08, 564.5], ["M9", 17.08, 568.5], ["M9", 6.28, 556.5], ["M9", 6.28, 560.5], ["M9", 6.28, 564.5], ["M9", 6.28, 568.5], ["M9", 71.08, 556.5], ["M9", 71.08, 560.5], ["M9", 71.08, 564.5], ["M9", 71.08, 568.5], ["M9", 60.28, 556.5], ["M9", 60.28, 560.5], ["M9", 60.28, 564.5], ["M9", 60.28, 568.5], ["M9", 114.28, 556.5], ["M9", 114.28, 560.5], ["M9", 114.28, 564.5], ["M9", 114.28, 568.5], ["M9", 168.28, 556.5], ["M9", 168.28, 560.5], ["M9", 168.28, 564.5], ["M9", 168.28, 568.5], ["M9", 157.48, 556.5], ["M9", 157.48, 560.5], ["M9", 157.48, 564.5], ["M9", 157.48, 568.5], ["M9", 211.48, 556.5], ["M9", 211.48, 560.5], ["M9", 211.48, 564.5], ["M9", 211.48, 568.5], ["M9", 265.48, 556.5], ["M9", 265.48, 560.5], ["M9", 265.48, 564.5], ["M9", 265.48, 568.5], ["M9", 254.68, 556.5], ["M9", 254.68, 560.5], ["M9", 254.68, 564.5], ["M9", 254.68, 568.5], ["M9", 319.48, 556.5], ["M9", 319.48, 560.5], ["M9", 319.48, 564.5], ["M9", 319.48, 568.5], ["M9", 308.68, 556.5], ["M9", 308.68, 560.5], ["M9", 308.68, 564.5], ["M9", 308.68, 568.5], ["M9", 17.08, 606.5], ["M9", 17.08, 610.5], ["M9", 17.08, 614.5], ["M9", 17.08, 618.5], ["M9", 6.28, 606.5], ["M9", 6.28, 610.5], ["M9", 6.28, 614.5], ["M9", 6.28, 618.5], ["M9", 71.08, 606.5], ["M9", 71.08, 610.5], ["M9", 71.08, 614.5], ["M9", 71.08, 618.5], ["M9", 60.28, 606.5], ["M9", 60.28, 610.5], ["M9", 60.28, 614.5], ["M9", 60.28, 618.5], ["M9", 114.28, 606.5], ["M9", 114.28, 610.5], ["M9", 114.28, 614.5], ["M9", 114.28, 618.5], ["M9", 168.28, 606.5], ["M9", 168.28, 610.5], ["M9", 168.28, 614.5], ["M9", 168.28, 618.5], ["M9", 157.48, 606.5], ["M9", 157.48, 610.5], ["M9", 157.48, 614.5], ["M9", 157.48, 618.5], ["M9", 211.48, 606.5], ["M9", 211.48, 610.5], ["M9", 211.48, 614.5], ["M9", 211.48, 618.5], ["M9", 265.48, 606.5], ["M9", 265.48, 610.5], ["M9", 265.48, 614.5], ["M9", 265.48, 618.5], ["M9", 254.68, 606.5], ["M9", 254.68, 610.5], ["M9", 254.68, 614.5], ["M9", 254.68, 618.5], ["M9", 319.48, 606.5], ["M9", 319.48, 610.5], ["M9", 319.48, 614.5], ["M9", 319.48, 618.5], ["M9", 308.68, 606.5], ["M9", 308.68, 610.5], ["M9", 308.68, 614.5], ["M9", 308.68, 618.5], ["M9", 17.08, 656.5], ["M9", 17.08, 660.5], ["M9", 17.08, 664.5], ["M9", 17.08, 668.5], ["M9", 6.28, 656.5], ["M9", 6.28, 660.5], ["M9", 6.28, 664.5], ["M9", 6.28, 668.5], ["M9", 71.08, 656.5], ["M9", 71.08, 660.5], ["M9", 71.08, 664.5], ["M9", 71.08, 668.5], ["M9", 60.28, 656.5], ["M9", 60.28, 660.5], ["M9", 60.28, 664.5], ["M9", 60.28, 668.5], ["M9", 114.28, 656.5], ["M9", 114.28, 660.5], ["M9", 114.28, 664.5], ["M9", 114.28, 668.5], ["M9", 168.28, 656.5], ["M9", 168.28, 660.5], ["M9", 168.28, 664.5], ["M9", 168.28, 668.5], ["M9", 157.48, 656.5], ["M9", 157.48, 660.5], ["M9", 157.48, 664.5], ["M9", 157.48, 668.5], ["M9", 211.48, 656.5], ["M9", 211.48, 660.5], ["M9", 211.48, 664.5], ["M9", 211.48, 668.5], ["M9", 265.48, 656.5], ["M9", 265.48, 660.5], ["M9", 265.48, 664.5], ["M9", 265.48, 668.5], ["M9", 254.68, 656.5], ["M9", 254.68, 660.5], ["M9", 254.68, 664.5], ["M9", 254.68, 668.5], ["M9", 319.48, 656.5], ["M9", 319.48, 660.5], ["M9", 319.48, 664.5], ["M9", 319.48, 668.5], ["M9", 308.68, 656.5], ["M9", 308.68, 660.5], ["M9", 308.68, 664.5], ["M9", 308.68, 668.5]]
sources.VSS = [["M9", 46.28, 31.5], ["M9", 46.28, 35.5], ["M9", 46.28, 39.5], ["M9", 46.28, 43.5], ["M9", 35.48, 31.5], ["M9", 35.48, 35.5], ["M9", 35.48, 39.5], ["M9", 35.48, 43.5], ["M9", 89.48, 31.5], ["M9", 89.48, 35.5], ["M9", 89.48, 39.5], ["M9", 89.48, 43.5], ["M9", 143.48, 31.5], ["M9", 143.48, 35.5], ["M9", 143.48, 39.5], ["M9", 143.48, 43.5], ["M9", 132.68, 31.5], ["M9", 132.68, 35.5], ["M9", 132.68, 39.5], ["M9", 132.68, 43.5], ["M9", 186.68, 31.5], ["M9", 186.68, 35.5], ["M9", 186.68, 39.5], ["M9", 186.68, 43.5], ["M9", 240.68, 31.5], ["M9", 240.68, 35.5], ["M9", 240.68, 39.5], ["M9", 240.68, 43.5], ["M9", 229.88, 31.5], ["M9", 229.88, 35.5], ["M9", 229.88, 39.5], ["M9", 229.88, 43.5], ["M9", 294.68, 31.5], ["M9", 294.68, 35.5], ["M9", 294.68, 39.5], ["M9", 294.68, 43.5], ["M9", 283.88, 31.5], ["M9", 283.88, 35.5], ["M9", 283.88, 39.5], ["M9", 283.88, 43.5], ["M9", 46.28, 81.5], ["M9", 46.28, 85.5], ["M9", 46.28, 89.5], ["M9", 46.28, 93.5], ["M9", 35.48, 81.5], ["M9", 35.48, 85.5], ["M9", 35.48, 89.5], ["M9", 35.48, 93.5], ["M9", 89.48, 81.5], ["M9", 89.48, 85.5], ["M9", 89.48, 89.5], ["M9", 89.48, 93.5], ["M9", 143.48, 81.5], ["M9", 143.48, 85.5], ["M9", 143.48, 89.5], ["M9", 143.48, 93.5], ["M9", 132.68, 81.5], ["M9", 132.68, 85.5], ["M9", 132.68, 89.5], ["M9", 132.68, 93.5], ["M9", 186.68, 81.5], ["M9", 186.68, 85.5], ["M9", 186.68, 89.5], ["M9", 186.68, 93.5], ["M9", 240.68, 81.5], ["M9", 240.68, 85.5], ["M9", 240.68, 89.5], ["M9", 240.68, 93.5], ["M9", 229.88, 81.5], ["M9", 229.88, 85.5], ["M9", 229.88, 89.5], ["M9", 229.88, 93.5], ["M9", 294.68, 81.5], ["M9", 294.68, 85.5], ["M9", 294.68, 89.5], ["M9", 294.68, 93.5], ["M9", 283.88, 81.5], ["M9", 283.88, 85.5], ["M9", 283.88, 89.5], ["M9", 283.88, 93.5], ["M9", 46.28, 131.5], ["M9", 46.28, 135.5], ["M9", 46.28, 139.5], ["M9", 46.28, 143.5], ["M9", 35.48, 131.5], ["M9", 35.48, 135.5], ["M9", 35.48, 139.5], ["M9", 35.48, 143.5], ["M9", 89.48, 131.5], ["M9", 89.48, 135.5], ["M9", 89.48, 139.5], ["M9", 89.48, 143.5], ["M9", 143.48, 131.5], ["M9", 143.48, 135.5], ["M9", 143.48, 139.5], ["M9", 143.48, 143.5], ["M9", 132.68, 131.5], ["M9", 132.68, 135.5], ["M9", 132.68, 139.5], ["M9", 132.68, 143.5], ["M9", 186.68, 131.5], ["M9", 186.68, 135.5], ["M9", 186.68, 139.5], ["M9", 186.68, 143.5], ["M9", 240.68, 131.5], ["M9", 240.68, 135.5], ["M9", 240.68, 139.5], ["M9", 240.68, 143.5], ["M9", 229.88, 131.5], ["M9", 229.88, 135.5], ["M9", 229.88, 139.5], ["M9", 229.88, 143.5], ["M9", 294.68, 131.5], ["M9", 294.68, 135.5], ["M9", 294.68, 139.5], ["M9", 294.68, 143.5], ["M9", 283.88, 131.5], ["M9", 283.88, 135.5], ["M9", 283.88, 139.5], ["M9", 283.88, 143.5], ["M9", 46.28, 181.5], ["M9", 46.28, 185.5], ["M9", 46.28, 189.5], ["M9", 46.28, 193.5], ["M9", 35.48, 181.5], ["M9", 35.48, 185.5], ["M9", 35.48, 189.5], ["M9", 35.48, 193.5], ["M9", 89.48, 181.5], ["M9", 89.48, 185.5], ["M9", 89.48, 189.5], ["M9", 89.48, 193.5], ["M9", 143.48, 181.5], ["M9", 143.48, 185.5], ["M9", 143.48, 189.5], ["M9", 143.48, 193.5], ["M9", 132.68, 181.5], ["M9", 132.68, 185.5], ["M9", 132.68, 189.5], ["M9", 132.68, 193.5], ["M9", 186.68, 181.5], ["M9", 186.68, 185.5], ["M9", 186.68, 189.5], ["M9", 186.68, 193.5], ["M9", 240.68, 181.5], ["M9", 240.68, 185.5], ["M9", 240.68, 189.5], ["M9", 240.68, 193.5], ["M9", 229.88, 181.5], ["M9", 229.88, 185.5], ["M9", 229.88, 189.5], ["M9", 229.88, 193.5], ["M9", 294.68, 181.5], ["M9", 294.68, 185.5], ["M9", 294.68, 189.5], ["M9", 294.68, 193.5], ["M9", 283.88, 181.5], ["M9", 283.88, 185.5], ["M9", 283.88, 189.5], ["M9", 283.88, 193.5], ["M9", 46.28, 231.5], ["M9", 46.28, 235.5], ["M9", 46.28, 239.5], ["M9", 46.28, 243.5], ["M9", 35.48, 231.5], ["M9", 35.48, 235.5], ["M9", 35.48, 239.5], ["M9", 35.48, 243.5], ["M9", 89.48, 231.5], ["M9", 89.48, 235.5], ["M9", 89.48, 239.5], ["M9", 89.48, 243.5], ["M9", 143.48, 231.5], ["M9", 143.48, 235.5], ["M9", 143.48, 239.5], ["M9", 143.48, 243.5], ["M9", 132.68, 231.5], ["M9", 132.68, 235.5], ["M9", 132.68, 239.5], ["M9", 132.68, 243.5], ["M9", 186.68, 231.5], ["M9", 186.68, 235.5], ["M9", 186.68, 239.5], ["M9", 186.68, 243.5], ["M9", 240.68, 231.5], ["M9", 240.68, 235.5], ["M9", 240.68, 239.5], ["M9", 240.68, 243.5], ["M9", 229.88, 231.5], ["M9", 229.88, 235.5], ["M9", 229.88, 239.5], ["M9", 229.88, 243.5], ["M9", 294.68, 231.5], ["M9", 294.68, 235.5], ["M9", 294.68, 239.5], ["M9", 294.68, 243.5], ["M9", 283.88, 231.5], ["M9", 283.88, 235.5], ["M9", 283.88, 239.5], ["M9", 283.88, 243.5], ["M9", 46.28, 281.5], ["M9", 46.28, 285.5], ["M9", 46.28, 289.5], ["M9", 46.28, 293.5], ["M9", 35.48, 281.5], ["M9", 35.48, 285.5], ["M9", 35.48, 289.5], ["M9", 35.48, 293.5], ["M9", 89.48, 281.5], ["M9", 89.48, 285.5], ["M9", 89.48, 289.5], ["M9", 89.48, 293.5], ["M9", 143.48, 281.5], ["M9", 143.48, 285.5], ["M9", 143.48, 289.5], ["M9", 143.48, 293.5], ["M9", 132.68, 281.5], ["M9", 132.68, 285.5], ["M9", 132.68, 289.5], ["M9", 132.68, 293.5], ["M9", 186.68, 281.5], ["M9", 186.68, 285.5], ["M9", 186.68, 289.5], ["M9", 186.68, 293.5], ["M9", 240.68, 281.5], ["M9", 240.68, 285.5], ["M9", 240.68, 289.5], ["M9", 240.68, 293.5], ["M9", 229.88, 281.5], ["M9", 229.88, 285.5], ["M9", 229.88, 289.5], ["M9", 229.88, 293.5], ["M9", 294.68, 281.5], ["M9", 294.68, 285.5], ["M9", 294.68, 289.5], ["M9", 294.68, 293.5], ["M9", 283.88, 281.5], ["M9", 283.88, 285.5], ["M9", 283.88, 289.5], ["M9", 283.88, 293.5], ["M9", 46.28, 331.5], ["M9", 46.28, 335.5], ["M9", 46.28, 339.5], ["M9", 46.28, 343.5], ["M9", 35.48, 331.5], ["M9", 35.48, 335.5], ["M9", 35.48, 339.5], ["M9", 35.48, 343.5], ["M9", 89.48, 331.5], ["M9", 89.48, 335.5], ["M9", 89.48, 339.5], ["M9", 89.48, 343.5], ["M9", 143.48, 331.5], ["M9", 143.48, 335.5], ["M9", 143.48, 339.5], ["M9", 143.48, 343.5], ["M9", 132.68, 331.5], ["M9", 132.68, 335.5], ["M9", 132.68, 339.5], ["M9", 132.68, 343.5], ["M9", 186.68, 331.5], ["M9", 186.68, 335.5], ["M9", 186.68, 339.5], ["M9", 186.68, 343.5], ["M9", 240.68, 331.5], ["M9", 240.68, 335.5], ["M9", 240.68, 339.5], ["M9", 240.68, 343.5], ["M9", 229.88, 331.5], ["M9", 229.88, 335.5], ["M9", 229.88, 339.5], ["M9", 229.88, 343.5], ["M9", 294.68, 331.5], ["M9", 294.68, 335.5], ["M9", 294.68, 339.5], ["M9", 294.68, 343.5], ["M9", 283.88, 331.5], ["M9", 283.88, 335.5], ["M9", 283.88, 339.5], ["M9", 283.88, 343.5], ["M9", 46.28, 381.5], ["M9", 46.28, 385.5], ["M9", 46.28, 389.5], ["M9", 46.28, 393.5], ["M9", 35.48, 381.5], ["M9", 35.48, 385.5], ["M9", 35.48, 389.5], ["M9", 35.48, 393.5], ["M9", 89.48, 381.5], ["M9", 89.48, 385.5], ["M9", 89.48, 389.5], ["M9", 89.48, 393.5], ["M9", 143.48, 381.5], ["M9", 143.48, 385.5], ["M9", 143.48, 389.5], ["M9", 143.48, 393.5], ["M9", 132.68, 381.5], ["M9", 132.68, 385.5], ["M9", 132.68, 389.5], ["M9", 132.68, 393.5], ["M9", 186.68, 381.5], ["M9", 186.68, 385.5], ["M9", 186.68, 389.5], ["M9", 186.68, 393.5], ["M9", 240.68, 381.5], ["M9", 240.68, 385.5], ["M9", 240.68, 389.5], ["M9", 240.68, 393.5], ["M9", 229.88, 381.5], ["M9", 229.88, 385.5], ["M9", 229.88, 389.5], ["M9", 229.88, 393.5], ["M9", 294.68, 381.5], ["M9", 294.68, 385.5], ["M9", 294.68, 389.5], ["M9", 294.68, 393.5], ["M9", 283.88, 381.5], ["M9", 283.88, 385.5], ["M9", 283.88, 389.5], ["M9", 283.88, 393.5], ["M9", 46.28, 431.5], ["M9", 46.28, 435.5], ["M9", 46.28, 439.5], ["M9", 46.28, 443.5], ["M9", 35.48, 431.5], ["M9", 35.48, 435.5], ["M9", 35.48, 439.5], ["M9", 35.48, 443.5], ["M9", 89.48, 431.5], ["M9", 89.48, 435.5], ["M9", 89.48, 439.5], ["M9", 89.48, 443.5], ["M9", 143.48, 431.5], ["M9", 143.48, 435.5], ["M9", 143.48, 439.5], ["M9", 143.48, 443.5], ["M9", 132.68, 431.5], ["M9", 132.68, 435.5], ["M9", 132.68, 439.5], ["M9", 132.68, 443.5], ["M9", 186.68, 431.5], ["M9", 186.68, 435.5], ["M9", 186.68, 439.5], ["M9", 186.68, 443.5], ["M9", 240.68, 431.5], ["M9", 240.68, 435.5], ["M9", 240.68, 439.5], ["M9", 240.68, 443.5], ["M9", 229.88, 431.5], ["M9", 229.88, 435.5], ["M9", 229.88, 439.5], ["M9", 229.88, 443.5], ["M9", 294.68, 431.5], ["M9", 294.68, 435.5], ["M9", 294.68, 439.5], ["M9", 294.68, 443.5], ["M9", 283.88, 431.5], ["M9", 283.88, 435.5], ["M9", 283.88, 439.5], ["M9", 283.88, 443.5], ["M9", 46.28, 481.5], ["M9", 46.28, 485.5], ["M9", 46.28, 489.5], ["M9", 46.28, 493.5], ["M9", 35.48, 481.5], ["M9", 35.48, 485.5], ["M9", 35.48, 489.5], ["M9", 35.48, 493.5], ["M9", 89.48, 481.5], ["M9", 89.48, 485.5], ["M9", 89.48, 489.5], ["M9", 89.48, 493.5], ["M9", 143.48, 481.5], ["M9", 143.48, 485.5], ["M9", 143.48, 489.5], ["M9", 143.48, 493.5], ["M9", 132.68, 481.5], ["M9", 132.68, 485.5], ["M9", 132.68, 489.5], ["M9", 132.68, 493.5], ["M9", 186.68, 481.5], ["M9", 186.68, 485.5], ["M9", 186.68, 489.5], ["M9", 186.68, 493.5], ["M9", 240.68, 481.5], ["M9", 240.68, 485.5], ["M9", 240.68, 489.5], ["M9", 240.68, 493.5], ["M9", 229.88, 481.5], ["M9", 229.88, 485.5], ["M9", 229.88, 489.5], ["M9", 229.88, 493.5], ["M9", 294.68, 481.5], ["M9", 294.68, 485.5], ["M9", 294.68, 489.5], ["M9", 294.68, 493.5], ["M9", 283.88, 481.5], ["M9", 283.88, 485.5], ["M9", 283.88, 489.5], ["M9", 283.88, 493.5], ["M9", 46.28, 531.5], ["M9", 46.28, 535.5], ["M9", 46.28, 539.5], ["M9", 46.28, 543.5], ["M9", 35.48, 531.5], ["M9", 35.48, 535.5], ["M9", 35.48, 539.5], ["M9", 35.48, 543.5], ["M9", 89.48, 531.5], ["M9", 89.48, 535.5], ["M9", 89.48, 539.5], ["M9", 89.48, 543.5], ["M9", 143.48, 531.5], ["M9", 143.48, 535.5], ["M9", 143.48, 539.5], ["M9", 143.48, 543.5], ["M9", 132.68, 531.5], ["M9", 132.68, 535.5], ["M9", 132.68, 539.5], ["M9", 132.68, 543.5], ["M9", 186.68, 531.5], ["M9", 186.68, 535.5], ["M9", 186.68, 539.5], ["M9", 186.68, 543.5], ["M9", 240.68, 531.5], ["M9", 240.68, 535.5], ["M9", 240.68, 539.5], ["M9", 240.68, 543.5], ["M9", 229.88, 531.5], ["M9", 229.88, 535.5], ["M9", 229.88, 539.5], ["M9", 229.88, 543.5], ["M9", 294.68, 531.5], ["M9", 294.68, 535.5], ["M9", 294.68, 539.5], ["M9", 294.68, 543.5], ["M9", 283.88, 531.5], ["M9", 283.88, 535.5], ["M9", 283.88, 539.5], ["M9", 283.88, 543.5], ["M9", 46.28, 581.5], ["M9", 46.28, 585.5], ["M9", 46.28, 589.5], ["M9", 46.28, 593.5], ["M9", 35.48, 581.5], ["M9", 35.48, 585.5], ["M9", 35.48, 589.5], ["M9", 35.48, 593.5], ["M9", 89.48, 581.5], ["M9", 89.48, 585.5], ["M9", 89.48, 589.5], ["M9", 89.48, 593.5], ["M9", 143.48, 581.5], ["M9", 143.48, 585.5], ["M9", 143.48, 589.5], ["M9", 143.48, 593.5], ["M9", 132.68, 581.5], ["M9", 132.68, 585.5], ["M9", 132.68, 589.5], ["M9", 132.68, 593.5], ["M9", 186.68, 581.5], ["M9", 186.68, 585.5], ["M9", 186.68, 589.5], ["M9", 186.68, 593.5], ["M9", 240.68, 581.5], ["M9", 240.68, 585.5], ["M9", 240.68, 589.5], ["M9", 240.68, 593.5], ["M9", 229.88, 581.5], ["M9", 229.88, 585.5], ["M9", 229.88, 589.5], ["M9", 229.88, 593.5], ["M9", 294.68, 581.5], ["M9", 294.68, 585.5], ["M9", 294.68, 589.5], ["M9", 294.68, 593.5], ["M9", 283.88, 581.5], ["M9", 283.88, 585.5], ["M9", 283.88, 589.5], ["M9", 283.88, 593.5], ["M9", 46.28, 631.5], ["M9", 46.28, 635.5], ["M9", 46.28, 639.5], ["M9", 46.28, 643.5], ["M9", 35.48, 631.5], ["M9", 35.48, 635.5], ["M9", 35.48, 639.5], ["M9", 35.48, 643.5], ["M9", 89.48, 631.5], ["M9", 89.48, 635.5], ["M9", 89.48, 639.5], ["M9", 89.48, 643.5], ["M9", 143.48, 631.5], ["M9", 143.48, 635.5], ["M9", 143.48, 639.5], ["M9", 143.48, 643.5], ["M9", 132.68, 631.5], ["M9", 132.68, 635.5], ["M9", 132.68, 639.5], ["M9", 132.68, 643.5], ["M9", 186.68, 631.5], ["M9", 186.68, 635.5], ["M9", 186.68, 639.5], ["M9", 186.68, 643.5], ["M9", 240.68, 631.5], ["M9", 240.68, 635.5], ["M9", 240.68, 639.5], ["M9", 240.68, 643.5], ["M9", 229.88, 631.5], ["M9", 229.88, 635.5], ["M9", 229.88, 639.5], ["M9", 229.88, 643.5], ["M9", 294.68, 631.5], ["M9", 294.68, 635.5], ["M9", 294.68, 639.5], ["M9", 294.68, 643.5], ["M9", 283.88, 631.5], ["M9", 283.88, 635.5], ["M9", 283.88, 639.5], ["M9", 283.88, 643.5], ["M9", 46.28, 680.795], ["M9", 46.28, 683.385], ["M9", 46.28, 685.974], ["M9", 46.28, 688.564], ["M9", 35.48, 680.795], ["M9", 35.48, 683.385], ["M9", 35.48, 685.974], ["M9", 35.48, 688.564], ["M9", 89.48, 680.795], ["M9", 89.48, 683.385], ["M9", 89.48, 685.974], ["M9", 89.48, 688.564], ["M9", 143.48, 680.795], ["M9", 143.48, 683.385], ["M9", 143.48, 685.974], ["M9", 143.48, 688.564], ["M9", 132.68, 680.795], ["M9", 132.68, 683.385], ["M9", 132.68, 685.974], ["M9", 132.68, 688.564], ["M9", 186.68, 680.795], ["M9", 186.68, 683.385], ["M9", 186.68, 685.974], ["M9", 186.68, 688.564], ["M9", 240.68, 680.795], ["M9", 240.68, 683.385], ["M9", 240.68, 685.974], ["M9", 240.68, 688.564], ["M9", 229.88, 680.795], ["M9", 229.88, 683.385], ["M9", 229.88, 685.974], ["M9", 229.88, 688.564], ["M9", 294.68, 680.795], ["M9", 294.68, 683.385], ["M9", 294.68, 685.974], ["M9", 294.68, 688.564], ["M9", 283.88, 680.795], ["M9", 283.88, 683.385], ["M9", 283.88, 685.974], ["M9", 283.88, 688.564]]
