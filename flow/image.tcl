set stage $::env(IMAGE_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
save_image -width 1200 $::env(LEVEL_DIR)/$stage.png
