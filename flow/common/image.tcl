# Placed layout picture

read_db $::env(LEVEL_DIR)/3_place.odb
save_image -width 1600 $::env(IMAGE_FILE)
