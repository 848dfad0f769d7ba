# ============================================================================
# gpl.tcl
# Global placement, scan stitching and setup checks
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/checks.tcl

flow_load_db $flow_build/1_floorplan.odb

# ----------------------------------------------------------------------------
# First placement, then chains by location
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven

# Spares go in once the modules have found their places, and ahead of the
# stitch, which takes their flops into the chains
source $flow_root/flow/lib/spares.tcl
spare_insert $flow_report/spares.rpt

scan_stitch $flow_build/scan_chains.txt $scan_band
global_placement -density $place_density -incremental

flow_hook after_global_placement
flow_save 2_gpl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set failures [flow_checks $flow_report/gpl_checks.rpt 0]
report_worst_slack -max -digits 1 > $flow_report/gpl_slack.rpt
report_tns -digits 1             >> $flow_report/gpl_slack.rpt

# Netlist for the equivalence check, without the stitched scan outputs,
# which the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $flow_build/2_gpl_equiv.v

if {$failures > 0} {
  puts "ERROR: $failures setup checks failed, see $flow_report/gpl_checks.rpt"
  exit 1
}
