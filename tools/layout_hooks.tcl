# ============================================================================
# layout_hooks.tcl
# Layout tool steps outside the OpenROAD command set
# ============================================================================

# Timing, repair and reports aim at the sign-off reading of the design.
# That reading has no crosstalk, so the timing leaves out switching
# neighbours and the repairs leave out their cures, which had buffered
# 2,833 nets into or over the slices at the top (run 016).
proc flow_hook_after_constraints {} {
  set_signoff_aim
  set_signoff_parts -crosstalk_terms 0 -noise_cures 0
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Setup, hold and limits on extracted wires, routed again after each round
# and undone where a round loses
proc flow_hook_routed_repair {} {
  repair_routed_timing \
    -rounds       $::eco_rounds \
    -setup_margin $::route_setup_margin \
    -hold_margin  $::route_hold_margin \
    -extract_args [list -ext_model_file $::kit_rcx_rules] \
    -route_args   [list -droute_time_limit $::route_time_limit]
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's layer map, cells kept as instances of the kit's layouts;
# the SRAMs have none
proc flow_hook_write_gds {} {
  write_gds \
    -tech        $::kit_lyt \
    -cells       $::flow_gds_cells \
    -allow_empty {fakeram.*} \
    $::flow_build/final.gds
}
