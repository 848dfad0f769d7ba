# ============================================================================
# eco.tcl
# Registry top edits on the routed database
# ============================================================================

# Hold misses left at SRAM inputs after the repair rounds, mended by a delay
# buffer in front of the pin
foreach pin $eco_hold_pins {
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
    -buffer_name eco_hold -net_name eco_hold
}
