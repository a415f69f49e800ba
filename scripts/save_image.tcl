# ============================================================================
# save_image.tcl -- picture of the placed design
# ============================================================================

read_db $::env(IN_DB)

# Cells, SRAMs and pads, without the supply grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Regions" visible true

save_image -resolution 5.0 $::env(IMAGE)
