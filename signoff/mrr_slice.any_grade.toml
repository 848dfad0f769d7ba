# ============================================================================
# mrr_slice.any_grade.toml
# Port budgets of the lookup slice that both grades share, after each grade's own
# ============================================================================

[[timing.port]]
name      = "upd_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

# Shift: 40% of the 10 ns period at each end
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"
