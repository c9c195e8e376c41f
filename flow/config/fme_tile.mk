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
IMAGE_RESOLUTION := 0.15
