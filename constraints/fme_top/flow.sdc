# fme_top, for placement and repair in the flow

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# test_mode is held low as in functional use, because free it would open the
# reset bypass of the synchronizers as a crossing into every register.
set_case_analysis 0 [get_ports test_mode]

# scan_en carries no case analysis, so that shift paths are timed at the core
# period and get hold repair along with the functional ones.

# scan_en itself is a constant in both sign-off modes (0 in func, 1 in shift),
# so its setup at the core period would only make repair chain buffers across
# every flop's SE pin. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# The crossbar's request wires to the far tiles read up to 357 ps of slew at
# SS after extraction, where the global-route estimate had met 300 ps, so the
# flow repairs to a lower limit than the library's 320 ps.
set_max_transition 250 [current_design]

source constraints/fme_top/environment.sdc
source constraints/fme_top/crossings.sdc
# scan port budgets in ps (input, output): outside share of the cycle for ports that only scan shift uses
set scan_port_budget {100 100}
source constraints/fme_top/budgets.sdc
