# ============================================================================
# mrr_slice_fast.toml
# Sign-off configuration of the lookup slice, 1.25 GHz grade
# ============================================================================

include = [
  "signoff/mrr_slice_fast.limits.toml",
  "signoff/mrr_slice.common.toml",
  "signoff/mrr_slice_fast.ports.toml",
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

# The same SDC as the 1.0625 GHz grade, with SPEED_GRADE naming 1.25 GHz:
# the 800 ps core period and the grade's port budgets
[[mode]]
name = "func"
sdc  = ["constraints/mrr_slice.sdc"]
vars = { SPEED_GRADE = "1.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_slice.sdc"]
vars = { SPEED_GRADE = "1.25" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run at this grade's clock, so that power and IR drop are
# taken at 800 ps
[power]
workload = "test=workload +period_ns=0.8"
