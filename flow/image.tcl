read_db $::env(LEVEL_DIR)/place.odb
save_image -width 1200 $::env(LEVEL_DIR)/place.png
