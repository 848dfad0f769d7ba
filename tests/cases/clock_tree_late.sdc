# ============================================================================
# clock_tree_late.sdc
# Top constraints with the core clock arriving late
# ============================================================================

source [file dirname [info script]]/../../constraints/mrr_top.sdc

# Late clock source: every sink moves out of the insertion window
set_clock_latency -source 300 [get_clocks clk]
