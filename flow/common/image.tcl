# Layout picture

# IMAGE_DB names the database, the placed one by default. With IMAGE_WIRES = 1 the wiring is drawn as well.
if { [info exists ::env(IMAGE_DB)] } {
  read_db $::env(IMAGE_DB)
} else {
  read_db $::env(LEVEL_DIR)/3_place.odb
}

# Show cells and macros, and the wiring only when asked, drawn large enough that the cells appear
set options {}
if { ![info exists ::env(IMAGE_WIRES)] || $::env(IMAGE_WIRES) != "1" } {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 3200 {*}$options $::env(IMAGE_FILE)
