# Layout picture of the placed level, for the documents
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/5_place.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) doc/images/$::env(DESIGN)_place.png

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(BUILD_DIR)/reports/congestion.png
