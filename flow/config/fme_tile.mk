# fme_tile settings by stage

# synthesis
VT_ORDER := LVT RVT SLVT
SYNTH_HIERARCHY := 0
DESIGN := fme_tile
BLOCKS :=
BLOCK_LIBS :=
MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

# floorplan
CORE_UTILIZATION := 0.54
ASPECT_RATIO := 1.29
PIN_LAYER := M4
SUPPLY_PIN_LAYER := M6
MAX_ROUTING_LAYER := M5

# placement
PLACE_DENSITY := 0.62
BANK_BUFFER := BUFx2_ASAP7_75t_L
IMAGE_RESOLUTION := 0.15

# clock tree and repair; margins in ps
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
CTS_ARGS :=
CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
CTS_DELAY_STEP := 18
# a clock buffer of its own beside each macro's clock pins (flow/cts.tcl)
MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
SETUP_MARGIN := 20
# Hold inside a block reads a few ps worse in flat timing than alone.
HOLD_MARGIN := 10

# routing
ROUTING_ADJUSTMENT := 0.25
# The bank channels overflow at global route (write data shared by the four
# banks crosses the SRAM row), so the first pass routes on and counts faults.
ALLOW_CONGESTION := 1
DETAILED_ROUTE_ITERATIONS := 20
ROUTE_TOP_LAYER := M5
HOLD_BUFFER_PERCENT := 20
# hold repair after global route as well as after the clock tree
# hold margin of the post-route threshold-flavour swaps (flow/eco.tcl)
ECO_HOLD_MARGIN := 10
GRT_HOLD_REPAIR := 1
# Clock wires are held to M4 and M5. With M2 allowed, one leaf took about
# 3.5 kOhm of low-layer wire to its farthest sinks (113 ps of slew).
CLOCK_BOTTOM_LAYER := M4
