# ============================================================================
# eco.tcl
# Repair of the last violations on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/lib/clocks.tcl

set ::clock_tree_built 1
flow_load_db $flow_build/5_route.odb

# ----------------------------------------------------------------------------
# Repair rounds on extracted wires
# ----------------------------------------------------------------------------

flow_hook routed_repair

# ----------------------------------------------------------------------------
# Edits of the level
# ----------------------------------------------------------------------------

# Each edit touches its nets inside one incremental route, so only those
# nets are routed again
global_route -start_incremental
source $flow_root/flow/$flow_level/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_report/eco_drc.rpt -droute_time_limit $route_time_limit

flow_save 6_eco

flow_extract 6_eco
clock_report $flow_report/eco_clock.rpt
flow_reports eco
