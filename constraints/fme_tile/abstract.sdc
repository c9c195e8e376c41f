# fme_tile, for writing its timing views

# The views carry no driving cell, because write_timing_model would count its
# delay into every arc, and no derate, because the top derates the block itself.
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
