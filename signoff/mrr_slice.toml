# ============================================================================
# mrr_slice.toml
# Sign-off configuration of the lookup slice, 1.0625 GHz grade
# ============================================================================

include = [
  "signoff/mrr_slice.limits.toml",
  "signoff/mrr_slice.common.toml",
  "signoff/mrr_slice.ports.toml",
  "signoff/mrr_slice.any_grade.toml",
]
design  = "designs/mrr_slice.json"

[files]
synth = "build/mrr_slice/synth.v"
def   = "build/mrr_slice/final.def"
gds   = "build/mrr_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_slice.sdc"]
