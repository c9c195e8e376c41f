# fme_top settings by stage

# synthesis
DESIGN := fme_top
BLOCKS := fme_tile
BLOCK_LIBS := build/fme_tile/fme_tile_typical.lib
MACROS :=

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
