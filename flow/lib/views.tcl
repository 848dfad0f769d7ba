# ============================================================================
# views.tcl
# Abstract and timing view of a placed partition
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set views  $flow_build/views
file mkdir $views

set ::flow_timing_view 1
flow_load_db $flow_build/3_place.odb
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${flow_level}_$corner $views/${flow_level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$flow_level.lef
}
