# ============================================================================
# eco_patch.tcl
# Lookup slice settings of the atomic quiesce ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Registers whose next state the revision changes, by RTL name: the new
# control bit, and every register that admission updates. The cone helper
# reads this file in plain Tcl, so it holds settings only.
set eco_registers {
  u_update.atomic_quiesce
  u_admit.read_ptr
  u_admit.count
  u_admit.credits
  u_admit.adm_valid
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Cells added or moved at most
set eco_cell_budget 200

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The placed estimate reads the admit loop about 60 ps slower than the
# sign-off, whose loop must keep 150 ps, so the repair aims at 95 ps
set eco_setup_margin 95

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The revision changes metal only: each cone cell is built from a spare of
# the base layers, and nothing is sized or added
set eco_metal_only 1
set eco_inverter   INVx2_ASAP7_75t_L
