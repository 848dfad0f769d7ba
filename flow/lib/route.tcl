# ============================================================================
# route.tcl
# Global route, repair on routed estimates and detailed route
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/lib/clocks.tcl

set ::clock_tree_built 1
flow_load_db $flow_build/4_cts.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_signal -clock $route_clock
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_iterations 100 \
  -congestion_report_file $flow_report/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
# Slew and capacitance repair on the routes acts on violations alone
flow_repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $route_setup_margin
flow_repair_hold $route_hold_margin $cts_hold_buffer_percent
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_report/route_congestion_repair.rpt

estimate_parasitics -global_routing
flow_reports global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc        $flow_report/route_drc.rpt \
  -droute_end_iter   64 \
  -droute_time_limit $route_time_limit \
  -verbose 1

flow_hook after_detailed_route

flow_save 5_route

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

flow_extract 5_route
clock_report $flow_report/route_clock.rpt
flow_reports route
