# ============================================================================
# mrr_top.eco.toml
# The frozen layout and change goal of the top's atomic quiesce revision
# ============================================================================

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The top's RTL is unchanged, and the patched slice keeps its abstract, so
# the top needed no repair and its DEF is byte for byte the signed-off one.
# The frozen check refuses a start equal to the final layout, so it compares
# the netlist of the signed-off top here. make top-eco-frozen compares the
# two DEFs and stands in for pins, pin order, outline and placement.
[frozen]
start  = "build/mrr_top/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]

# Size of the change: at most 50 cells. A netlist start gives no moved
# cells, so every added, removed or resized cell counts.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 50
