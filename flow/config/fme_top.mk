# fme_top settings by stage

# synthesis
# SLVT left out: with it the spine took 36.8% SLVT cells against a 35%
# limit, and its paths have over 100 ps of slack at placement.
VT_ORDER := LVT RVT
SYNTH_HIERARCHY := 1
DESIGN := fme_top
BLOCKS := fme_tile
BLOCK_LIBS := build/fme_tile/fme_tile_synth.lib
# The kit macros are known to synthesis, since the wrappers are read with the rest of rtl/.
MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

# floorplan
BLOCK_LEFS := build/fme_tile/fme_tile.lef
SPINE_WIDTH := 70
TILE_CHANNEL := 6
NORTH_BAND := 20
PIN_LAYER := M5
SUPPLY_PIN_LAYER := M9
MAX_ROUTING_LAYER := M7

# placement
PLACE_DENSITY := 0.45
IMAGE_RESOLUTION := 0.5

# clock tree and repair; margins in ps
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The tree's long branches are repeated every 70 um, since an unrepeated
# 208 um branch was estimated at twice its extracted capacitance.
CTS_ARGS := -distance_between_buffers 70
CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
CTS_DELAY_STEP := 18
# a clock buffer of its own beside each macro's clock pins (flow/cts.tcl)
MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
# The tree builder's delay chain above the clock gates left their registers
# up to 160 ps after the free ones; flow/cts.tcl takes buffers out of it.
CTS_LATE_GATES := bypass
# Placement spread one gate's registers over 200 um of the spine, so a gate
# whose registers span more than this gets a twin for the far half.
CTS_GATE_SPAN := 80
# Own trunk down the spine (flow/trunk.tcl): repeaters every TRUNK_STEP um
# from the clock port, and a tap buffer beside each tile's clk pin.
TRUNK_TAP_BUFFER := BUFx8_ASAP7_75t_L
TRUNK_STEP := 60
SETUP_MARGIN := 20
# Hold inside a block reads a few ps worse in flat timing than alone.
HOLD_MARGIN := 10
# hold margin of the post-route threshold-flavour swaps (flow/eco.tcl)
ECO_HOLD_MARGIN := 10
# repair_timing -hold at global route costs a global reroute for each
# buffer, and 3,042 endpoints had not been repaired after 36 minutes. A 50 ps margin at the clock tree instead took 19,960 buffers, left
# -97 ps and cost 169 ps of setup, so the margin stays at 10 ps.
GRT_HOLD_REPAIR := batch
# Batch hold repair at global route (flow/grt_hold.tcl): in the third full
# pass, hold after extraction was about 20 ps worse than at global route, and
# swaps alone left -46.5 ps at SS, so global route repairs to 25 ps.
GRT_HOLD_MARGIN := 25
GRT_HOLD_ROUNDS := 4
# delay cells as NAME:FAST:SLOW, delays in ps read from the kit's Liberty
# rise tables (RVT, FF and SS) at 10 ps input slew and about 1.5 fF
HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R:16:31 HB2xp67_ASAP7_75t_R:24:46 HB3xp67_ASAP7_75t_R:32:62 HB4xp67_ASAP7_75t_R:41:80
# Global-route parasitics moved the worst hold from +10 to -56 ps (a scan
# link's SI pin). Clock wires are held to M4 and above, to bring them nearer
# the M5 wires that the clock-tree stage estimates.
CLOCK_BOTTOM_LAYER := M4

# routing
ROUTING_ADJUSTMENT := 0.25
ALLOW_CONGESTION := 0
DETAILED_ROUTE_ITERATIONS := 64
ROUTE_TOP_LAYER := M7
# The top's gated branches came out up to 240 ps later than its free
# registers, and hold repair stopped at the default 20% buffer cap (RSZ-0060).
HOLD_BUFFER_PERCENT := 60

# Cell ECO on the routed database (flow/eco_cells.tcl), then threshold
# swaps once more on its extraction (flow/eco.tcl, ECO_FINAL_SWAPS), with a
# setup margin of ECO_SWAP_SETUP_MARGIN ps: the cell ECO's database left one
# scan output 0.06 ps short of its budget in sign-off (runs/cell_eco_pass.rst).
ECO_CELLS := 1
ECO_FINAL_SWAPS := 1
ECO_SWAP_SETUP_MARGIN := 5
# A clock buffer whose registers read over ECO_CLOCK_SLEW ps at the slow
# corner and that stands over ECO_CLOCK_REACH um from their centre moves
# there: the fifth pass had two leaf buffers 123 um from their registers.
ECO_CLOCK_SLEW := 90
ECO_CLOCK_REACH := 30
# Signal pins over ECO_SLEW_LIMIT ps at the slow corner get a buffer beside
# them, 30 ps under the library's 320 ps limit.
ECO_SLEW_LIMIT := 290
ECO_SLEW_BUFFER := BUFx6f_ASAP7_75t_L
# The flow's session read a scan output at +0.1 ps that sign-off read at
# -7.2 ps, so setup swaps and delay cells keep this margin.
ECO_SETUP_MARGIN := 15
# Hold of the flow's session equalled sign-off's at FF in the fifth pass
# (-6.4 ps both); the margin covers the new cells' own wires.
ECO_CELL_HOLD_MARGIN := 6
# Nets of cells within this distance of a new or moved cell are routed again.
ECO_NEIGHBOUR_UM := 1.5
# Registers over ECO_CLOCK_SLEW_PIN ps at the slow corner (TT reads about
# 0.83 of it; the limit is 60 ps at TT) get a clock buffer of their own.
ECO_CLOCK_SLEW_PIN := 66
ECO_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
# A register that gets a clock buffer of its own is taken to move by up to
# this much either way, for the hold needs at the endpoints it launches and
# at its own data pins: the first complete run measured its registers 33 to
# 50 ps later behind their buffers, whose inputs see the slow slew of the
# long branch (10 ps had been assumed).
ECO_CLOCK_BUFFER_SHIFT := 35
# Every signal wire is cleared before the ECO's detailed route (the guides
# stay): with the main route's wires kept, pin access failed on a scan input
# that no edit had touched (DRT-1231), and the route stalled at 589
# violations.
ECO_CLEAR_WIRES := all
# A port register of clock ECO_PORT_CLOCK that a new clock buffer would take
# over ECO_PORT_SKEW_LIMIT ps from the mean clock arrival (sign-off's port
# window is 5% of the period, 62.5 ps; 10 ps are kept for the new route) gets
# a stronger leaf buffer, and keeps no buffer of its own if the stronger
# leaf brings it under ECO_CLOCK_SLEW_PIN.
ECO_PORT_CLOCK := clk
ECO_PORT_SKIP := test_mode scan_en scan_*
ECO_PORT_SKEW_LIMIT := 52
ECO_CLOCK_LEAF_BUFFER := BUFx12f_ASAP7_75t_L
# A clock buffer at the end of a long clock wire moves towards its driver
# until the wire ahead of it gives about ECO_CLOCK_WIRE_SLEW ps at the slow
# corner (70 ps under the slew limit, for the square-law model), and delay
# buffers of ECO_CLOCK_DELAY_PS each (a BUFx4 with a short load, 30.6 ps
# measured in the top's crossbar delay chain) restore its branch's latency.
ECO_CLOCK_WIRE_SLEW := 220
ECO_CLOCK_DELAY_PS := 30
