# ============================================================================
# mrr_top.any_grade.toml
# Port budgets of the registry top that both grades share, after each grade's own
# ============================================================================

# Shift: every port at least 2.5 ns, the register port's budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# No drive or load is given for the chip's side: a BUFx2 and 10 fF
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10
