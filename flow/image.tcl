# Layout picture of the placed level, for the documents
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/5_place.odb

set view {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Instances/Physical/* false}}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$view doc/images/$::env(DESIGN)_place.png
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$view \
  -display_option {{Heat Maps/Placement Density} true} $::env(BUILD_DIR)/reports/density.png
