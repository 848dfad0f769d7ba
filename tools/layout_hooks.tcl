# ============================================================================
# layout_hooks.tcl
# Layout tool steps outside the OpenROAD command set
# ============================================================================

# Timing, repair and reports aim at the sign-off reading of the design
proc flow_hook_after_constraints {} {
  set_signoff_aim
}
