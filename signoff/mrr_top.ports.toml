# ============================================================================
# mrr_top.ports.toml
# Port budgets of the registry top beyond the specification's, 1.0625 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports take 40% of the period at each end
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
