# ============================================================================
# eco.tcl
# Lookup slice edits on the routed database
# ============================================================================

# Hold misses left at SRAM inputs after the repair rounds, mended by a delay
# buffer in front of the pin
foreach pin $eco_hold_pins {
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
    -buffer_name eco_hold -net_name eco_hold
}

# The raw reset reaches the synchroniser straight from the port. In shift
# it is timed as an input and missed hold by up to 40 ps at SS, and the
# port needs a buffer of its own, so a short chain follows the port.
for {set index 0} {$index < $eco_reset_buffers} {incr index} {
  insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets rst_n] \
    -buffer_name eco_reset -net_name eco_reset
}
