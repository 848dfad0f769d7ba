# ============================================================================
# finish.tcl
# Fill, final database, netlist, parasitics and GDS
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/lib/clocks.tcl

set ::clock_tree_built 1
flow_load_db $flow_build/6_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decaps added after routing can break spacing to
# the wires; every gap of every row is filled and the taps stay
filler_placement $kit_fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Database and DEF come before extraction, which drops the router's patches
write_db      $flow_build/final.odb
write_def     $flow_build/final.def
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final_pg.v
write_sdc     $flow_build/final.sdc

# GDS of the kit cells, and of each hardened block from its own run. The
# SRAMs have no layout and stay black boxes.
set flow_gds_cells $kit_cell_gds
foreach block $flow_blocks {
  lappend flow_gds_cells $flow_build/../$block/final.gds
}
flow_hook write_gds

# ----------------------------------------------------------------------------
# Checks, parasitics and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set failures [flow_checks $flow_report/final_checks.rpt 1]

# The kit has one set of extraction rules, so one SPEF serves every corner
flow_extract final
clock_report $flow_report/final_clock.rpt
flow_reports final

if {$failures > 0} {
  puts "ERROR: $failures checks failed, see $flow_report/final_checks.rpt"
  exit 1
}
