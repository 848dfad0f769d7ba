# ============================================================================
# mrr_slice_eco.toml
# Sign-off configuration of the lookup slice with atomic quiesce, 1.0625 GHz grade
# ============================================================================

include = [
  "signoff/mrr_slice.limits.toml",
  "signoff/mrr_slice.common.toml",
  "signoff/mrr_slice.ports.toml",
  "signoff/mrr_slice.any_grade.toml",
  "signoff/mrr_slice.eco.toml",
]
design  = "designs/mrr_slice_eco.json"

[files]
synth = "build/mrr_slice_eco/synth.v"
def   = "build/mrr_slice_eco/final.def"
gds   = "build/mrr_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_slice.sdc"]
