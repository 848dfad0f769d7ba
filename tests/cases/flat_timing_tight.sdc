# ============================================================================
# flat_timing_tight.sdc
# Top constraints with a setup margin no layout meets
# ============================================================================

source [file dirname [info script]]/../../constraints/mrr_top.sdc

# Uncertainty of the whole core period at 1.25 GHz
set_clock_uncertainty -setup 800 [get_clocks clk]
