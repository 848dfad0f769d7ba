# ============================================================================
# mrr_top_fast_eco.toml
# Sign-off configuration of the registry top with atomic quiesce, 1.25 GHz grade
# ============================================================================

include = [
  "signoff/mrr_top_fast.limits.toml",
  "signoff/mrr_top.common.toml",
  "signoff/mrr_top_fast.ports.toml",
  "signoff/mrr_top.any_grade.toml",
  "signoff/mrr_top.eco.toml",
]
design  = "designs/mrr_top_eco.json"

[files]
synth = "build/mrr_top/synth.v"
def   = "build/mrr_top_eco/final.def"
gds   = "build/mrr_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The same SDC as the 1.0625 GHz grade, with SPEED_GRADE naming 1.25 GHz:
# the 800 ps core period and the grade's port budgets
[[mode]]
name = "func"
sdc  = ["constraints/mrr_top.sdc"]
vars = { SPEED_GRADE = "1.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_top.sdc"]
vars = { SPEED_GRADE = "1.25" }

# ----------------------------------------------------------------------------
# The slice
# ----------------------------------------------------------------------------

# The patched slice, from its own routed run, and its sign-off at this grade
[[macro]]
name   = "mrr_slice"
lef    = "build/mrr_slice_eco/views/mrr_slice.lef"
gds    = "build/mrr_slice_eco/final.gds"
lib    = { slow = "build/mrr_slice_eco/views/mrr_slice_slow.lib", fast = "build/mrr_slice_eco/views/mrr_slice_fast.lib", typical = "build/mrr_slice_eco/views/mrr_slice_typical.lib" }
report = "build/signoff/mrr_slice_fast_eco/report.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run at this grade's clock, so that power and IR drop are
# taken at 800 ps
[power]
workload = "test=workload +period_ns=0.8"
