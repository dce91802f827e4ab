# Placed layout picture

read_db $::env(LEVEL_DIR)/3_place.odb

# Show cells and macros without the wiring, drawn large enough that the cells appear
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 3200 {*}$options $::env(IMAGE_FILE)
