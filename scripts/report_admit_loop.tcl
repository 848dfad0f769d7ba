# ============================================================================
# report_admit_loop.tcl
# Placed slack of the slice's admit loop
# ============================================================================

# Run by the layout tool on a slice database (FLOW_STAGE, default 3_place).
# The loop ends at the registers that admission updates: the read pointer,
# the occupancy count, the credit count and the admitted valid.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
flow_load_db $flow_build/$stage.odb
if {[string match *place* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set loop_cells [get_cells {u_admit.read_ptr* u_admit.count* u_admit.credits* u_admit.adm_valid*}]
set endpoints  [get_pins -of_objects $loop_cells -filter "direction == input && name == D"]

set report $flow_report/${stage}_admit_loop.rpt
set out [open $report w]
puts $out "admit loop, $stage, slow corner"
puts $out [format "%-28s %8.1f ps" "worst slack" [expr {1e12 * [sta::worst_slack_cmd max]}]]
close $out

report_checks -to $endpoints -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 -corner slow >> $report
report_checks -to $endpoints -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end \
  -digits 1 -corner slow >> $report
