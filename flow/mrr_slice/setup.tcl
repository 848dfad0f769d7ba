# ============================================================================
# setup.tcl
# Lookup slice settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set flow_blocks        {}
set synth_effort       medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Routed standard-cell area over core area less macros
set fp_target_util     0.52
# Routed over synthesised cell area (scan swap counted apart), first estimate
set fp_growth          1.15
# Core height over width
set fp_aspect          1.55
set fp_core_margin     1.08
# Smallest core that holds the SRAM columns: 3 record banks (126 um) on
# the west and 2 node SRAMs and a bank (135.6 um) on the east, a node SRAM
# and a bank (50 um) wide, with the pin strips and a channel of logic
# between. Any more height widens the die away from 2:1.
set fp_min_core_height 137.2
set fp_min_core_width  80.0

# Keep-out beside the SRAM pin edges, room for about five hold buffers a pin
set fp_pin_halo        6.0
set fp_row_halo        1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer      M6
set pdn_m5_pitch       5.4
set pdn_m6_pitch       5.4

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set route_signal       M2-M6
set route_clock        M4-M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set place_slew_margin  10
set place_cap_margin   10
set place_setup_margin 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain name, its input and output ports and the flops it takes
set scan_chains {
  {slice scan_in scan_out *}
}

# Height of the serpentine bands that order each chain, in um
set scan_band          8.0
