# Layout picture of one stage of the level, for the documents
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb

set view {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Instances/Physical/* false}}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$view doc/images/$::env(DESIGN)_$::env(IMAGE_NAME).png
if {$::env(IMAGE_NAME) eq "place"} {
  save_image -resolution $::env(IMAGE_RESOLUTION) {*}$view \
    -display_option {{Heat Maps/Placement Density} true} $::env(BUILD_DIR)/reports/density.png
} else {
  save_image -resolution $::env(IMAGE_RESOLUTION) {*}$view \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(BUILD_DIR)/reports/congestion.png
}
