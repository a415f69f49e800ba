# ============================================================================
# save_image.tcl -- picture of the routed chip
# ============================================================================

read_db $::env(IN_DB)

# Cells, SRAMs, pads and signal wires; the top-metal supply straps would
# cover the rest
save_image -resolution 3.0 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE)
