# ============================================================================
# place.tcl
# Port buffers, repair and detailed placement
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/reports.tcl

flow_load_db $flow_build/2_gpl.odb
estimate_parasitics -placement

# Regions steer global placement alone. The detailed placer keeps every
# cell outside a region's group out of it, which would push repair and
# clock buffers away from the cells that they serve.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
flow_repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_tie_fanout -separation 2 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 2 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring

flow_hook after_placement
flow_save 3_place

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set failures [flow_checks $flow_report/place_checks.rpt 1]
flow_reports place

if {$failures > 0} {
  puts "ERROR: $failures checks failed, see $flow_report/place_checks.rpt"
  exit 1
}
