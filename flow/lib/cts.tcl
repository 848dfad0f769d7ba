# ============================================================================
# cts.tcl
# Clock tree, constraints on the tree and timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/lib/clocks.tcl
source $flow_root/flow/lib/scan.tcl

flow_load_db $flow_build/3_place.odb
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree of the level
# ----------------------------------------------------------------------------

source $flow_root/flow/$flow_level/clock.tcl

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

scan_restitch $flow_build/scan_chains.txt $flow_report/cts_scan_order.rpt

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival only once the tree stands, so
# the SDC is read again with the clocks propagated
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement
clock_report $flow_report/cts_clock_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

flow_repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
flow_repair_hold $cts_hold_margin $cts_hold_buffer_percent
detailed_placement
check_placement

flow_hook after_clock_tree
flow_save 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report $flow_report/cts_clock.rpt
flow_reports cts
