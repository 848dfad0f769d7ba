# ============================================================================
# eco_patch.tcl
# Registry top settings of the atomic quiesce ECO
# ============================================================================

# The top's RTL is unchanged: it takes the patched slice's views and GDS,
# and is repaired only where those leave it short
set eco_registers   {}
set eco_cell_budget 50
