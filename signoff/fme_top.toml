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

# Supply feed points for the IR-drop check. Each rail has a bump every 50 um,
# and each bump's 16 um pad feeds the M9 straps of its net that lie wholly
# under it, at four points each. The VSS bumps sit half a pitch north of the
# VDD bumps and 3.2 um west, the step between the two nets' straps, so both
# rails get the same 91 bumps and 468 points.
# Generated by scripts/bump_sources.py from the routed top database.
[power]
sources.VDD = [["M9", 17.08, 26.965], ["M9", 17.08, 30.965], ["M9", 17.08, 34.965], ["M9", 17.08, 38.965], ["M9", 60.28, 26.965], ["M9", 60.28, 30.965], ["M9", 60.28, 34.965], ["M9", 60.28, 38.965], ["M9", 71.08, 26.965], ["M9", 71.08, 30.965], ["M9", 71.08, 34.965], ["M9", 71.08, 38.965], ["M9", 114.28, 26.965], ["M9", 114.28, 30.965], ["M9", 114.28, 34.965], ["M9", 114.28, 38.965], ["M9", 168.28, 26.965], ["M9", 168.28, 30.965], ["M9", 168.28, 34.965], ["M9", 168.28, 38.965], ["M9", 211.48, 26.965], ["M9", 211.48, 30.965], ["M9", 211.48, 34.965], ["M9", 211.48, 38.965], ["M9", 222.28, 26.965], ["M9", 222.28, 30.965], ["M9", 222.28, 34.965], ["M9", 222.28, 38.965], ["M9", 265.48, 26.965], ["M9", 265.48, 30.965], ["M9", 265.48, 34.965], ["M9", 265.48, 38.965], ["M9", 319.48, 26.965], ["M9", 319.48, 30.965], ["M9", 319.48, 34.965], ["M9", 319.48, 38.965], ["M9", 17.08, 76.965], ["M9", 17.08, 80.965], ["M9", 17.08, 84.965], ["M9", 17.08, 88.965], ["M9", 60.28, 76.965], ["M9", 60.28, 80.965], ["M9", 60.28, 84.965], ["M9", 60.28, 88.965], ["M9", 71.08, 76.965], ["M9", 71.08, 80.965], ["M9", 71.08, 84.965], ["M9", 71.08, 88.965], ["M9", 114.28, 76.965], ["M9", 114.28, 80.965], ["M9", 114.28, 84.965], ["M9", 114.28, 88.965], ["M9", 168.28, 76.965], ["M9", 168.28, 80.965], ["M9", 168.28, 84.965], ["M9", 168.28, 88.965], ["M9", 211.48, 76.965], ["M9", 211.48, 80.965], ["M9", 211.48, 84.965], ["M9", 211.48, 88.965], ["M9", 222.28, 76.965], ["M9", 222.28, 80.965], ["M9", 222.28, 84.965], ["M9", 222.28, 88.965], ["M9", 265.48, 76.965], ["M9", 265.48, 80.965], ["M9", 265.48, 84.965], ["M9", 265.48, 88.965], ["M9", 319.48, 76.965], ["M9", 319.48, 80.965], ["M9", 319.48, 84.965], ["M9", 319.48, 88.965], ["M9", 17.08, 126.965], ["M9", 17.08, 130.965], ["M9", 17.08, 134.965], ["M9", 17.08, 138.965], ["M9", 60.28, 126.965], ["M9", 60.28, 130.965], ["M9", 60.28, 134.965], ["M9", 60.28, 138.965], ["M9", 71.08, 126.965], ["M9", 71.08, 130.965], ["M9", 71.08, 134.965], ["M9", 71.08, 138.965], ["M9", 114.28, 126.965], ["M9", 114.28, 130.965], ["M9", 114.28, 134.965], ["M9", 114.28, 138.965], ["M9", 168.28, 126.965], ["M9", 168.28, 130.965], ["M9", 168.28, 134.965], ["M9", 168.28, 138.965], ["M9", 211.48, 126.965], ["M9", 211.48, 130.965], ["M9", 211.48, 134.965], ["M9", 211.48, 138.965], ["M9", 222.28, 126.965], ["M9", 222.28, 130.965], ["M9", 222.28, 134.965], ["M9", 222.28, 138.965], ["M9", 265.48, 126.965], ["M9", 265.48, 130.965], ["M9", 265.48, 134.965], ["M9", 265.48, 138.965], ["M9", 319.48, 126.965], ["M9", 319.48, 130.965], ["M9", 319.48, 134.965], ["M9", 319.48, 138.965], ["M9", 17.08, 176.965], ["M9", 17.08, 180.965], ["M9", 17.08, 184.965], ["M9", 17.08, 188.965], ["M9", 60.28, 176.965], ["M9", 60.28, 180.965], ["M9", 60.28, 184.965], ["M9", 60.28, 188.965], ["M9", 71.08, 176.965], ["M9", 71.08, 180.965], ["M9", 71.08, 184.965], ["M9", 71.08, 188.965], ["M9", 114.28, 176.965], ["M9", 114.28, 180.965], ["M9", 114.28, 184.965], ["M9", 114.28, 188.965], ["M9", 168.28, 176.965], ["M9", 168.28, 180.965], ["M9", 168.28, 184.965], ["M9", 168.28, 188.965], ["M9", 211.48, 176.965], ["M9", 211.48, 180.965], ["M9", 211.48, 184.965], ["M9", 211.48, 188.965], ["M9", 222.28, 176.965], ["M9", 222.28, 180.965], ["M9", 222.28, 184.965], ["M9", 222.28, 188.965], ["M9", 265.48, 176.965], ["M9", 265.48, 180.965], ["M9", 265.48, 184.965], ["M9", 265.48, 188.965], ["M9", 319.48, 176.965], ["M9", 319.48, 180.965], ["M9", 319.48, 184.965], ["M9", 319.48, 188.965], ["M9", 17.08, 226.965], ["M9", 17.08, 230.965], ["M9", 17.08, 234.965], ["M9", 17.08, 238.965], ["M9", 60.28, 226.965], ["M9", 60.28, 230.965], ["M9", 60.28, 234.965], ["M9", 60.28, 238.965], ["M9", 71.08, 226.965], ["M9", 71.08, 230.965], ["M9", 71.08, 234.965], ["M9", 71.08, 238.965], ["M9", 114.28, 226.965], ["M9", 114.28, 230.965], ["M9", 114.28, 234.965], ["M9", 114.28, 238.965], ["M9", 168.28, 226.965], ["M9", 168.28, 230.965], ["M9", 168.28, 234.965], ["M9", 168.28, 238.965], ["M9", 211.48, 226.965], ["M9", 211.48, 230.965], ["M9", 211.48, 234.965], ["M9", 211.48, 238.965], ["M9", 222.28, 226.965], ["M9", 222.28, 230.965], ["M9", 222.28, 234.965], ["M9", 222.28, 238.965], ["M9", 265.48, 226.965], ["M9", 265.48, 230.965], ["M9", 265.48, 234.965], ["M9", 265.48, 238.965], ["M9", 319.48, 226.965], ["M9", 319.48, 230.965], ["M9", 319.48, 234.965], ["M9", 319.48, 238.965], ["M9", 17.08, 276.965], ["M9", 17.08, 280.965], ["M9", 17.08, 284.965], ["M9", 17.08, 288.965], ["M9", 60.28, 276.965], ["M9", 60.28, 280.965], ["M9", 60.28, 284.965], ["M9", 60.28, 288.965], ["M9", 71.08, 276.965], ["M9", 71.08, 280.965], ["M9", 71.08, 284.965], ["M9", 71.08, 288.965], ["M9", 114.28, 276.965], ["M9", 114.28, 280.965], ["M9", 114.28, 284.965], ["M9", 114.28, 288.965], ["M9", 168.28, 276.965], ["M9", 168.28, 280.965], ["M9", 168.28, 284.965], ["M9", 168.28, 288.965], ["M9", 211.48, 276.965], ["M9", 211.48, 280.965], ["M9", 211.48, 284.965], ["M9", 211.48, 288.965], ["M9", 222.28, 276.965], ["M9", 222.28, 280.965], ["M9", 222.28, 284.965], ["M9", 222.28, 288.965], ["M9", 265.48, 276.965], ["M9", 265.48, 280.965], ["M9", 265.48, 284.965], ["M9", 265.48, 288.965], ["M9", 319.48, 276.965], ["M9", 319.48, 280.965], ["M9", 319.48, 284.965], ["M9", 319.48, 288.965], ["M9", 17.08, 326.965], ["M9", 17.08, 330.965], ["M9", 17.08, 334.965], ["M9", 17.08, 338.965], ["M9", 60.28, 326.965], ["M9", 60.28, 330.965], ["M9", 60.28, 334.965], ["M9", 60.28, 338.965], ["M9", 71.08, 326.965], ["M9", 71.08, 330.965], ["M9", 71.08, 334.965], ["M9", 71.08, 338.965], ["M9", 114.28, 326.965], ["M9", 114.28, 330.965], ["M9", 114.28, 334.965], ["M9", 114.28, 338.965], ["M9", 168.28, 326.965], ["M9", 168.28, 330.965], ["M9", 168.28, 334.965], ["M9", 168.28, 338.965], ["M9", 211.48, 326.965], ["M9", 211.48, 330.965], ["M9", 211.48, 334.965], ["M9", 211.48, 338.965], ["M9", 222.28, 326.965], ["M9", 222.28, 330.965], ["M9", 222.28, 334.965], ["M9", 222.28, 338.965], ["M9", 265.48, 326.965], ["M9", 265.48, 330.965], ["M9", 265.48, 334.965], ["M9", 265.48, 338.965], ["M9", 319.48, 326.965], ["M9", 319.48, 330.965], ["M9", 319.48, 334.965], ["M9", 319.48, 338.965], ["M9", 17.08, 376.965], ["M9", 17.08, 380.965], ["M9", 17.08, 384.965], ["M9", 17.08, 388.965], ["M9", 60.28, 376.965], ["M9", 60.28, 380.965], ["M9", 60.28, 384.965], ["M9", 60.28, 388.965], ["M9", 71.08, 376.965], ["M9", 71.08, 380.965], ["M9", 71.08, 384.965], ["M9", 71.08, 388.965], ["M9", 114.28, 376.965], ["M9", 114.28, 380.965], ["M9", 114.28, 384.965], ["M9", 114.28, 388.965], ["M9", 168.28, 376.965], ["M9", 168.28, 380.965], ["M9", 168.28, 384.965], ["M9", 168.28, 388.965], ["M9", 211.48, 376.965], ["M9", 211.48, 380.965], ["M9", 211.48, 384.965], ["M9", 211.48, 388.965], ["M9", 222.28, 376.965], ["M9", 222.28, 380.965], ["M9", 222.28, 384.965], ["M9", 222.28, 388.965], ["M9", 265.48, 376.965], ["M9", 265.48, 380.965], ["M9", 265.48, 384.965], ["M9", 265.48, 388.965], ["M9", 319.48, 376.965], ["M9", 319.48, 380.965], ["M9", 319.48, 384.965], ["M9", 319.48, 388.965], ["M9", 17.08, 426.965], ["M9", 17.08, 430.965], ["M9", 17.08, 434.965], ["M9", 17.08, 438.965], ["M9", 60.28, 426.965], ["M9", 60.28, 430.965], ["M9", 60.28, 434.965], ["M9", 60.28, 438.965], ["M9", 71.08, 426.965], ["M9", 71.08, 430.965], ["M9", 71.08, 434.965], ["M9", 71.08, 438.965], ["M9", 114.28, 426.965], ["M9", 114.28, 430.965], ["M9", 114.28, 434.965], ["M9", 114.28, 438.965], ["M9", 168.28, 426.965], ["M9", 168.28, 430.965], ["M9", 168.28, 434.965], ["M9", 168.28, 438.965], ["M9", 211.48, 426.965], ["M9", 211.48, 430.965], ["M9", 211.48, 434.965], ["M9", 211.48, 438.965], ["M9", 222.28, 426.965], ["M9", 222.28, 430.965], ["M9", 222.28, 434.965], ["M9", 222.28, 438.965], ["M9", 265.48, 426.965], ["M9", 265.48, 430.965], ["M9", 265.48, 434.965], ["M9", 265.48, 438.965], ["M9", 319.48, 426.965], ["M9", 319.48, 430.965], ["M9", 319.48, 434.965], ["M9", 319.48, 438.965], ["M9", 17.08, 476.965], ["M9", 17.08, 480.965], ["M9", 17.08, 484.965], ["M9", 17.08, 488.965], ["M9", 60.28, 476.965], ["M9", 60.28, 480.965], ["M9", 60.28, 484.965], ["M9", 60.28, 488.965], ["M9", 71.08, 476.965], ["M9", 71.08, 480.965], ["M9", 71.08, 484.965], ["M9", 71.08, 488.965], ["M9", 114.28, 476.965], ["M9", 114.28, 480.965], ["M9", 114.28, 484.965], ["M9", 114.28, 488.965], ["M9", 168.28, 476.965], ["M9", 168.28, 480.965], ["M9", 168.28, 484.965], ["M9", 168.28, 488.965], ["M9", 211.48, 476.965], ["M9", 211.48, 480.965], ["M9", 211.48, 484.965], ["M9", 211.48, 488.965], ["M9", 222.28, 476.965], ["M9", 222.28, 480.965], ["M9", 222.28, 484.965], ["M9", 222.28, 488.965], ["M9", 265.48, 476.965], ["M9", 265.48, 480.965], ["M9", 265.48, 484.965], ["M9", 265.48, 488.965], ["M9", 319.48, 476.965], ["M9", 319.48, 480.965], ["M9", 319.48, 484.965], ["M9", 319.48, 488.965], ["M9", 17.08, 526.965], ["M9", 17.08, 530.965], ["M9", 17.08, 534.965], ["M9", 17.08, 538.965], ["M9", 60.28, 526.965], ["M9", 60.28, 530.965], ["M9", 60.28, 534.965], ["M9", 60.28, 538.965], ["M9", 71.08, 526.965], ["M9", 71.08, 530.965], ["M9", 71.08, 534.965], ["M9", 71.08, 538.965], ["M9", 114.28, 526.965], ["M9", 114.28, 530.965], ["M9", 114.28, 534.965], ["M9", 114.28, 538.965], ["M9", 168.28, 526.965], ["M9", 168.28, 530.965], ["M9", 168.28, 534.965], ["M9", 168.28, 538.965], ["M9", 211.48, 526.965], ["M9", 211.48, 530.965], ["M9", 211.48, 534.965], ["M9", 211.48, 538.965], ["M9", 222.28, 526.965], ["M9", 222.28, 530.965], ["M9", 222.28, 534.965], ["M9", 222.28, 538.965], ["M9", 265.48, 526.965], ["M9", 265.48, 530.965], ["M9", 265.48, 534.965], ["M9", 265.48, 538.965], ["M9", 319.48, 526.965], ["M9", 319.48, 530.965], ["M9", 319.48, 534.965], ["M9", 319.48, 538.965], ["M9", 17.08, 576.965], ["M9", 17.08, 580.965], ["M9", 17.08, 584.965], ["M9", 17.08, 588.965], ["M9", 60.28, 576.965], ["M9", 60.28, 580.965], ["M9", 60.28, 584.965], ["M9", 60.28, 588.965], ["M9", 71.08, 576.965], ["M9", 71.08, 580.965], ["M9", 71.08, 584.965], ["M9", 71.08, 588.965], ["M9", 114.28, 576.965], ["M9", 114.28, 580.965], ["M9", 114.28, 584.965], ["M9", 114.28, 588.965], ["M9", 168.28, 576.965], ["M9", 168.28, 580.965], ["M9", 168.28, 584.965], ["M9", 168.28, 588.965], ["M9", 211.48, 576.965], ["M9", 211.48, 580.965], ["M9", 211.48, 584.965], ["M9", 211.48, 588.965], ["M9", 222.28, 576.965], ["M9", 222.28, 580.965], ["M9", 222.28, 584.965], ["M9", 222.28, 588.965], ["M9", 265.48, 576.965], ["M9", 265.48, 580.965], ["M9", 265.48, 584.965], ["M9", 265.48, 588.965], ["M9", 319.48, 576.965], ["M9", 319.48, 580.965], ["M9", 319.48, 584.965], ["M9", 319.48, 588.965], ["M9", 17.08, 626.965], ["M9", 17.08, 630.965], ["M9", 17.08, 634.965], ["M9", 17.08, 638.965], ["M9", 60.28, 626.965], ["M9", 60.28, 630.965], ["M9", 60.28, 634.965], ["M9", 60.28, 638.965], ["M9", 71.08, 626.965], ["M9", 71.08, 630.965], ["M9", 71.08, 634.965], ["M9", 71.08, 638.965], ["M9", 114.28, 626.965], ["M9", 114.28, 630.965], ["M9", 114.28, 634.965], ["M9", 114.28, 638.965], ["M9", 168.28, 626.965], ["M9", 168.28, 630.965], ["M9", 168.28, 634.965], ["M9", 168.28, 638.965], ["M9", 211.48, 626.965], ["M9", 211.48, 630.965], ["M9", 211.48, 634.965], ["M9", 211.48, 638.965], ["M9", 222.28, 626.965], ["M9", 222.28, 630.965], ["M9", 222.28, 634.965], ["M9", 222.28, 638.965], ["M9", 265.48, 626.965], ["M9", 265.48, 630.965], ["M9", 265.48, 634.965], ["M9", 265.48, 638.965], ["M9", 319.48, 626.965], ["M9", 319.48, 630.965], ["M9", 319.48, 634.965], ["M9", 319.48, 638.965]]
sources.VSS = [["M9", 13.88, 51.965], ["M9", 13.88, 55.965], ["M9", 13.88, 59.965], ["M9", 13.88, 63.965], ["M9", 57.08, 51.965], ["M9", 57.08, 55.965], ["M9", 57.08, 59.965], ["M9", 57.08, 63.965], ["M9", 67.88, 51.965], ["M9", 67.88, 55.965], ["M9", 67.88, 59.965], ["M9", 67.88, 63.965], ["M9", 111.08, 51.965], ["M9", 111.08, 55.965], ["M9", 111.08, 59.965], ["M9", 111.08, 63.965], ["M9", 165.08, 51.965], ["M9", 165.08, 55.965], ["M9", 165.08, 59.965], ["M9", 165.08, 63.965], ["M9", 208.28, 51.965], ["M9", 208.28, 55.965], ["M9", 208.28, 59.965], ["M9", 208.28, 63.965], ["M9", 219.08, 51.965], ["M9", 219.08, 55.965], ["M9", 219.08, 59.965], ["M9", 219.08, 63.965], ["M9", 262.28, 51.965], ["M9", 262.28, 55.965], ["M9", 262.28, 59.965], ["M9", 262.28, 63.965], ["M9", 316.28, 51.965], ["M9", 316.28, 55.965], ["M9", 316.28, 59.965], ["M9", 316.28, 63.965], ["M9", 13.88, 101.965], ["M9", 13.88, 105.965], ["M9", 13.88, 109.965], ["M9", 13.88, 113.965], ["M9", 57.08, 101.965], ["M9", 57.08, 105.965], ["M9", 57.08, 109.965], ["M9", 57.08, 113.965], ["M9", 67.88, 101.965], ["M9", 67.88, 105.965], ["M9", 67.88, 109.965], ["M9", 67.88, 113.965], ["M9", 111.08, 101.965], ["M9", 111.08, 105.965], ["M9", 111.08, 109.965], ["M9", 111.08, 113.965], ["M9", 165.08, 101.965], ["M9", 165.08, 105.965], ["M9", 165.08, 109.965], ["M9", 165.08, 113.965], ["M9", 208.28, 101.965], ["M9", 208.28, 105.965], ["M9", 208.28, 109.965], ["M9", 208.28, 113.965], ["M9", 219.08, 101.965], ["M9", 219.08, 105.965], ["M9", 219.08, 109.965], ["M9", 219.08, 113.965], ["M9", 262.28, 101.965], ["M9", 262.28, 105.965], ["M9", 262.28, 109.965], ["M9", 262.28, 113.965], ["M9", 316.28, 101.965], ["M9", 316.28, 105.965], ["M9", 316.28, 109.965], ["M9", 316.28, 113.965], ["M9", 13.88, 151.965], ["M9", 13.88, 155.965], ["M9", 13.88, 159.965], ["M9", 13.88, 163.965], ["M9", 57.08, 151.965], ["M9", 57.08, 155.965], ["M9", 57.08, 159.965], ["M9", 57.08, 163.965], ["M9", 67.88, 151.965], ["M9", 67.88, 155.965], ["M9", 67.88, 159.965], ["M9", 67.88, 163.965], ["M9", 111.08, 151.965], ["M9", 111.08, 155.965], ["M9", 111.08, 159.965], ["M9", 111.08, 163.965], ["M9", 165.08, 151.965], ["M9", 165.08, 155.965], ["M9", 165.08, 159.965], ["M9", 165.08, 163.965], ["M9", 208.28, 151.965], ["M9", 208.28, 155.965], ["M9", 208.28, 159.965], ["M9", 208.28, 163.965], ["M9", 219.08, 151.965], ["M9", 219.08, 155.965], ["M9", 219.08, 159.965], ["M9", 219.08, 163.965], ["M9", 262.28, 151.965], ["M9", 262.28, 155.965], ["M9", 262.28, 159.965], ["M9", 262.28, 163.965], ["M9", 316.28, 151.965], ["M9", 316.28, 155.965], ["M9", 316.28, 159.965], ["M9", 316.28, 163.965], ["M9", 13.88, 201.965], ["M9", 13.88, 205.965], ["M9", 13.88, 209.965], ["M9", 13.88, 213.965], ["M9", 57.08, 201.965], ["M9", 57.08, 205.965], ["M9", 57.08, 209.965], ["M9", 57.08, 213.965], ["M9", 67.88, 201.965], ["M9", 67.88, 205.965], ["M9", 67.88, 209.965], ["M9", 67.88, 213.965], ["M9", 111.08, 201.965], ["M9", 111.08, 205.965], ["M9", 111.08, 209.965], ["M9", 111.08, 213.965], ["M9", 165.08, 201.965], ["M9", 165.08, 205.965], ["M9", 165.08, 209.965], ["M9", 165.08, 213.965], ["M9", 208.28, 201.965], ["M9", 208.28, 205.965], ["M9", 208.28, 209.965], ["M9", 208.28, 213.965], ["M9", 219.08, 201.965], ["M9", 219.08, 205.965], ["M9", 219.08, 209.965], ["M9", 219.08, 213.965], ["M9", 262.28, 201.965], ["M9", 262.28, 205.965], ["M9", 262.28, 209.965], ["M9", 262.28, 213.965], ["M9", 316.28, 201.965], ["M9", 316.28, 205.965], ["M9", 316.28, 209.965], ["M9", 316.28, 213.965], ["M9", 13.88, 251.965], ["M9", 13.88, 255.965], ["M9", 13.88, 259.965], ["M9", 13.88, 263.965], ["M9", 57.08, 251.965], ["M9", 57.08, 255.965], ["M9", 57.08, 259.965], ["M9", 57.08, 263.965], ["M9", 67.88, 251.965], ["M9", 67.88, 255.965], ["M9", 67.88, 259.965], ["M9", 67.88, 263.965], ["M9", 111.08, 251.965], ["M9", 111.08, 255.965], ["M9", 111.08, 259.965], ["M9", 111.08, 263.965], ["M9", 165.08, 251.965], ["M9", 165.08, 255.965], ["M9", 165.08, 259.965], ["M9", 165.08, 263.965], ["M9", 208.28, 251.965], ["M9", 208.28, 255.965], ["M9", 208.28, 259.965], ["M9", 208.28, 263.965], ["M9", 219.08, 251.965], ["M9", 219.08, 255.965], ["M9", 219.08, 259.965], ["M9", 219.08, 263.965], ["M9", 262.28, 251.965], ["M9", 262.28, 255.965], ["M9", 262.28, 259.965], ["M9", 262.28, 263.965], ["M9", 316.28, 251.965], ["M9", 316.28, 255.965], ["M9", 316.28, 259.965], ["M9", 316.28, 263.965], ["M9", 13.88, 301.965], ["M9", 13.88, 305.965], ["M9", 13.88, 309.965], ["M9", 13.88, 313.965], ["M9", 57.08, 301.965], ["M9", 57.08, 305.965], ["M9", 57.08, 309.965], ["M9", 57.08, 313.965], ["M9", 67.88, 301.965], ["M9", 67.88, 305.965], ["M9", 67.88, 309.965], ["M9", 67.88, 313.965], ["M9", 111.08, 301.965], ["M9", 111.08, 305.965], ["M9", 111.08, 309.965], ["M9", 111.08, 313.965], ["M9", 165.08, 301.965], ["M9", 165.08, 305.965], ["M9", 165.08, 309.965], ["M9", 165.08, 313.965], ["M9", 208.28, 301.965], ["M9", 208.28, 305.965], ["M9", 208.28, 309.965], ["M9", 208.28, 313.965], ["M9", 219.08, 301.965], ["M9", 219.08, 305.965], ["M9", 219.08, 309.965], ["M9", 219.08, 313.965], ["M9", 262.28, 301.965], ["M9", 262.28, 305.965], ["M9", 262.28, 309.965], ["M9", 262.28, 313.965], ["M9", 316.28, 301.965], ["M9", 316.28, 305.965], ["M9", 316.28, 309.965], ["M9", 316.28, 313.965], ["M9", 13.88, 351.965], ["M9", 13.88, 355.965], ["M9", 13.88, 359.965], ["M9", 13.88, 363.965], ["M9", 57.08, 351.965], ["M9", 57.08, 355.965], ["M9", 57.08, 359.965], ["M9", 57.08, 363.965], ["M9", 67.88, 351.965], ["M9", 67.88, 355.965], ["M9", 67.88, 359.965], ["M9", 67.88, 363.965], ["M9", 111.08, 351.965], ["M9", 111.08, 355.965], ["M9", 111.08, 359.965], ["M9", 111.08, 363.965], ["M9", 165.08, 351.965], ["M9", 165.08, 355.965], ["M9", 165.08, 359.965], ["M9", 165.08, 363.965], ["M9", 208.28, 351.965], ["M9", 208.28, 355.965], ["M9", 208.28, 359.965], ["M9", 208.28, 363.965], ["M9", 219.08, 351.965], ["M9", 219.08, 355.965], ["M9", 219.08, 359.965], ["M9", 219.08, 363.965], ["M9", 262.28, 351.965], ["M9", 262.28, 355.965], ["M9", 262.28, 359.965], ["M9", 262.28, 363.965], ["M9", 316.28, 351.965], ["M9", 316.28, 355.965], ["M9", 316.28, 359.965], ["M9", 316.28, 363.965], ["M9", 13.88, 401.965], ["M9", 13.88, 405.965], ["M9", 13.88, 409.965], ["M9", 13.88, 413.965], ["M9", 57.08, 401.965], ["M9", 57.08, 405.965], ["M9", 57.08, 409.965], ["M9", 57.08, 413.965], ["M9", 67.88, 401.965], ["M9", 67.88, 405.965], ["M9", 67.88, 409.965], ["M9", 67.88, 413.965], ["M9", 111.08, 401.965], ["M9", 111.08, 405.965], ["M9", 111.08, 409.965], ["M9", 111.08, 413.965], ["M9", 165.08, 401.965], ["M9", 165.08, 405.965], ["M9", 165.08, 409.965], ["M9", 165.08, 413.965], ["M9", 208.28, 401.965], ["M9", 208.28, 405.965], ["M9", 208.28, 409.965], ["M9", 208.28, 413.965], ["M9", 219.08, 401.965], ["M9", 219.08, 405.965], ["M9", 219.08, 409.965], ["M9", 219.08, 413.965], ["M9", 262.28, 401.965], ["M9", 262.28, 405.965], ["M9", 262.28, 409.965], ["M9", 262.28, 413.965], ["M9", 316.28, 401.965], ["M9", 316.28, 405.965], ["M9", 316.28, 409.965], ["M9", 316.28, 413.965], ["M9", 13.88, 451.965], ["M9", 13.88, 455.965], ["M9", 13.88, 459.965], ["M9", 13.88, 463.965], ["M9", 57.08, 451.965], ["M9", 57.08, 455.965], ["M9", 57.08, 459.965], ["M9", 57.08, 463.965], ["M9", 67.88, 451.965], ["M9", 67.88, 455.965], ["M9", 67.88, 459.965], ["M9", 67.88, 463.965], ["M9", 111.08, 451.965], ["M9", 111.08, 455.965], ["M9", 111.08, 459.965], ["M9", 111.08, 463.965], ["M9", 165.08, 451.965], ["M9", 165.08, 455.965], ["M9", 165.08, 459.965], ["M9", 165.08, 463.965], ["M9", 208.28, 451.965], ["M9", 208.28, 455.965], ["M9", 208.28, 459.965], ["M9", 208.28, 463.965], ["M9", 219.08, 451.965], ["M9", 219.08, 455.965], ["M9", 219.08, 459.965], ["M9", 219.08, 463.965], ["M9", 262.28, 451.965], ["M9", 262.28, 455.965], ["M9", 262.28, 459.965], ["M9", 262.28, 463.965], ["M9", 316.28, 451.965], ["M9", 316.28, 455.965], ["M9", 316.28, 459.965], ["M9", 316.28, 463.965], ["M9", 13.88, 501.965], ["M9", 13.88, 505.965], ["M9", 13.88, 509.965], ["M9", 13.88, 513.965], ["M9", 57.08, 501.965], ["M9", 57.08, 505.965], ["M9", 57.08, 509.965], ["M9", 57.08, 513.965], ["M9", 67.88, 501.965], ["M9", 67.88, 505.965], ["M9", 67.88, 509.965], ["M9", 67.88, 513.965], ["M9", 111.08, 501.965], ["M9", 111.08, 505.965], ["M9", 111.08, 509.965], ["M9", 111.08, 513.965], ["M9", 165.08, 501.965], ["M9", 165.08, 505.965], ["M9", 165.08, 509.965], ["M9", 165.08, 513.965], ["M9", 208.28, 501.965], ["M9", 208.28, 505.965], ["M9", 208.28, 509.965], ["M9", 208.28, 513.965], ["M9", 219.08, 501.965], ["M9", 219.08, 505.965], ["M9", 219.08, 509.965], ["M9", 219.08, 513.965], ["M9", 262.28, 501.965], ["M9", 262.28, 505.965], ["M9", 262.28, 509.965], ["M9", 262.28, 513.965], ["M9", 316.28, 501.965], ["M9", 316.28, 505.965], ["M9", 316.28, 509.965], ["M9", 316.28, 513.965], ["M9", 13.88, 551.965], ["M9", 13.88, 555.965], ["M9", 13.88, 559.965], ["M9", 13.88, 563.965], ["M9", 57.08, 551.965], ["M9", 57.08, 555.965], ["M9", 57.08, 559.965], ["M9", 57.08, 563.965], ["M9", 67.88, 551.965], ["M9", 67.88, 555.965], ["M9", 67.88, 559.965], ["M9", 67.88, 563.965], ["M9", 111.08, 551.965], ["M9", 111.08, 555.965], ["M9", 111.08, 559.965], ["M9", 111.08, 563.965], ["M9", 165.08, 551.965], ["M9", 165.08, 555.965], ["M9", 165.08, 559.965], ["M9", 165.08, 563.965], ["M9", 208.28, 551.965], ["M9", 208.28, 555.965], ["M9", 208.28, 559.965], ["M9", 208.28, 563.965], ["M9", 219.08, 551.965], ["M9", 219.08, 555.965], ["M9", 219.08, 559.965], ["M9", 219.08, 563.965], ["M9", 262.28, 551.965], ["M9", 262.28, 555.965], ["M9", 262.28, 559.965], ["M9", 262.28, 563.965], ["M9", 316.28, 551.965], ["M9", 316.28, 555.965], ["M9", 316.28, 559.965], ["M9", 316.28, 563.965], ["M9", 13.88, 601.965], ["M9", 13.88, 605.965], ["M9", 13.88, 609.965], ["M9", 13.88, 613.965], ["M9", 57.08, 601.965], ["M9", 57.08, 605.965], ["M9", 57.08, 609.965], ["M9", 57.08, 613.965], ["M9", 67.88, 601.965], ["M9", 67.88, 605.965], ["M9", 67.88, 609.965], ["M9", 67.88, 613.965], ["M9", 111.08, 601.965], ["M9", 111.08, 605.965], ["M9", 111.08, 609.965], ["M9", 111.08, 613.965], ["M9", 165.08, 601.965], ["M9", 165.08, 605.965], ["M9", 165.08, 609.965], ["M9", 165.08, 613.965], ["M9", 208.28, 601.965], ["M9", 208.28, 605.965], ["M9", 208.28, 609.965], ["M9", 208.28, 613.965], ["M9", 219.08, 601.965], ["M9", 219.08, 605.965], ["M9", 219.08, 609.965], ["M9", 219.08, 613.965], ["M9", 262.28, 601.965], ["M9", 262.28, 605.965], ["M9", 262.28, 609.965], ["M9", 262.28, 613.965], ["M9", 316.28, 601.965], ["M9", 316.28, 605.965], ["M9", 316.28, 609.965], ["M9", 316.28, 613.965], ["M9", 13.88, 651.965], ["M9", 13.88, 655.965], ["M9", 13.88, 659.965], ["M9", 13.88, 663.965], ["M9", 57.08, 651.965], ["M9", 57.08, 655.965], ["M9", 57.08, 659.965], ["M9", 57.08, 663.965], ["M9", 67.88, 651.965], ["M9", 67.88, 655.965], ["M9", 67.88, 659.965], ["M9", 67.88, 663.965], ["M9", 111.08, 651.965], ["M9", 111.08, 655.965], ["M9", 111.08, 659.965], ["M9", 111.08, 663.965], ["M9", 165.08, 651.965], ["M9", 165.08, 655.965], ["M9", 165.08, 659.965], ["M9", 165.08, 663.965], ["M9", 208.28, 651.965], ["M9", 208.28, 655.965], ["M9", 208.28, 659.965], ["M9", 208.28, 663.965], ["M9", 219.08, 651.965], ["M9", 219.08, 655.965], ["M9", 219.08, 659.965], ["M9", 219.08, 663.965], ["M9", 262.28, 651.965], ["M9", 262.28, 655.965], ["M9", 262.28, 659.965], ["M9", 262.28, 663.965], ["M9", 316.28, 651.965], ["M9", 316.28, 655.965], ["M9", 316.28, 659.965], ["M9", 316.28, 663.965]]
