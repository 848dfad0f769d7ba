# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode and grade as the routed level reads them
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# The hand-off names each grade itself. Left unset, the flow would read the
# SDC at the grade that it closes the layout at.
if {![info exists ::env(SPEED_GRADE)]} {
  puts "ERROR: handoff_sdc: SPEED_GRADE is not set"
  exit 1
}

# The project's SDC selects its mode by SIGNOFF_MODE and its grade by
# SPEED_GRADE, and calls a helper of the sign-off machine, so the hand-off
# takes the constraints as the timer holds them after reading it, with
# every name resolved
set ::clock_tree_built 1
flow_load_db $flow_build/final.odb
write_sdc -no_timestamp -digits 4 $::env(FLOW_SDC_OUT)
