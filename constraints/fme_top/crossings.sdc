# Crossings between clk and pclk, and the asynchronous resets

# The configuration toggle, its acknowledge and the status snapshots pass
# through two-flop synchronizers. Each crossing keeps a bound of one core
# period so that a multi-bit snapshot settles before it is sampled, and has
# no hold check because the clocks are asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and preset_n are asynchronous at the pins and enter reset synchronizers.
# They are bounded to one core period and have no hold check.
set resets [get_ports {rst_n preset_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
