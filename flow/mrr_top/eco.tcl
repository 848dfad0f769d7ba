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

# The raw resets reach their synchronisers straight from the ports. In
# shift they are timed as inputs, where reg_rst_n missed hold by up to
# 13 ps at SS, and each port needs a buffer of its own, so a short chain
# follows each port.
foreach {port count} $eco_reset_buffers {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets $port] \
      -buffer_name eco_reset -net_name eco_reset
  }
}
