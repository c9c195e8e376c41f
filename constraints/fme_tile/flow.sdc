# fme_tile, for placement and repair in the flow

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# test_mode is held low as in functional use, because free it would open the
# reset bypass of the synchronizers as a crossing into every register.
set_case_analysis 0 [get_ports test_mode]

# scan_en carries no case analysis, so that shift paths are timed at the core
# period and get hold repair along with the functional ones.

# scan_en itself is a constant in both sign-off modes (0 in func, 1 in shift),
# so its setup at the core period would only make repair chain buffers across
# every flop's SE pin. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

source constraints/fme_tile/environment.sdc
source constraints/fme_tile/budgets.sdc
