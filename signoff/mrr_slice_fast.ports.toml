# ============================================================================
# mrr_slice_fast.ports.toml
# Port budgets of the lookup slice, 1.25 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's budgets of 362 ps in and 319 ps out, plus 40 ps of top wire and
# buffer between the top's pin and the slice's pin
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.402]
output_ns = [0.0, 0.359]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.402]
output_ns = [0.0, 0.359]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The update bus and the log run between the slice and flops of the top,
# half the period each side. The bus's hold budget is 15 ps, since the
# engine's flops bring it to a slice pin at least 29 ps after the slice's
# mean clock arrival at FF in flat timing (specification, section 9).
[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.015, 0.400]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "log_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
load_ff   = 10

# Scan ports take 40% of the period at each end
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

