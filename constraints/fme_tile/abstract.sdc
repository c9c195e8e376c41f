# fme_tile, for writing its timing views

# The views carry no driving cell, because write_timing_model would count its
# delay into every arc, and no derate, because the top derates the block itself.
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock is propagated, so that the arcs and the model's clock tree path
# agree. Written with an ideal clock, the model still stated a 419 ps tree
# path, which the top took off arcs that lacked it (a 155 ps clock-to-output
# arc read -222 ps). Before the tile has a clock tree its gated clock nets are
# unbuffered and the tree path reaches 2.5 ns, so the top's boundary timing is
# meaningful only with views written after the tree.
set_propagated_clock [all_clocks]
