include = "signoff/fme_tile.limits.toml"
design = "designs/fme_tile.json"

[files]
synth = "build/fme_tile/1_synth.v"
odb = "build/fme_tile/9_final.odb"
gds = "build/fme_tile/9_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fme_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_tile/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Result bits that the format holds at zero: bits 47 to 41 of both result
# beats (interface, result packet), and bit 31, the sign of a squared
# distance, which is never negative. The top's row station drops all eight.
[[allow]]
what = "constant_output"
names = ["rs_data[31]", "rs_data[41]", "rs_data[42]", "rs_data[43]", "rs_data[44]", "rs_data[45]", "rs_data[46]", "rs_data[47]"]
reason = "reserved result bits (47 to 41) and the sign of a squared distance (31) are zero by the result format; the top does not read them"

# scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by the flow after placement"

# port budgets, against the mean clock arrival at the tile's registers
# (derived in the tile's port budget note: setup from rows 0 and 3, hold
# from rows 1 and 2). The outside takes 48% of the mode's clock period:
# 4.8 ns of the 10 ns scan shift clock, which the top's chain links from
# its south edge need, and 0.6 ns of the core clock in func mode. The
# entries by name come first, since in func mode they narrow the window
# that the "*" entry after them gives every port.
[[timing.port]]
name = "x*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [-0.035, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "w*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [-0.035, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "r*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [-0.035, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [-0.035, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [-0.035, 4.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Coverage exclusions: code that no input reaches. An exclusion selects whole
# lines, so a reachable arm on the same line leaves the count with it.
[[coverage.exclude]]
module = "fme_fp32_add"
text = ["total_plus_one[25] ?"]
reason = "total_plus_one is two 24-bit significands plus one, at most 2^25 - 1, so bit 25 is never set (the other arm of both lines is covered)"
