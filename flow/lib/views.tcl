# ============================================================================
# views.tcl
# Abstract and timing view of a routed partition
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# One corner a session, or the fast view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set views  $flow_build/views
file mkdir $views

# The SDC leaves out its driving cells for a view, since the model would
# count the clock port's driver into every arc
set ::flow_timing_view 1
set ::clock_tree_built 1
flow_load_db $flow_build/final.odb
foreach corner $flow_corners {
  read_spef -corner $corner $flow_build/final.spef
}

write_timing_model -corner $corner -library_name ${flow_level}_$corner $views/${flow_level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$flow_level.lef
}
