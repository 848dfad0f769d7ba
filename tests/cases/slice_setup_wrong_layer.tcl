# ============================================================================
# slice_setup_wrong_layer.tcl
# Slice settings routed one layer too high
# ============================================================================

# A bad input for the floorplan check, which must fail on it
source [file dirname [info script]]/../../flow/mrr_slice/setup.tcl
set route_signal M2-M7
