# ============================================================================
# mrr_slice.eco.toml
# The frozen layout and change goals of the slice's atomic quiesce revision
# ============================================================================

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO changes metal only. Each new cell is built from a spare of the
# base layers, so every cell, fill cell and clock tree cell of the start
# stands where it stood, and the stage lists no exception.
[frozen]
start = "build/mrr_slice/final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Size of the change: no cell added, removed, moved or resized
[[goal]]
figure = "eco_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "eco_cells_moved"
value  = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"
max    = 0

# At most 200 cells added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 200
