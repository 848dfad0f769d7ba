# ============================================================================
# setup.tcl
# Registry top settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set flow_blocks        {mrr_slice}
set synth_effort       medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fp_core_margin     1.08
# Gap between neighbouring slices, at most 10 um
set fp_channel         8.0
# South strip for the port buffers and the clock trunk
set fp_south_strip     8.0
# Rows of the north strip below the top's SRAMs (42 um), and the gap
# between the slices' north edge and that strip. The strip's rows beside
# the SRAMs hold the top's logic at about a fifth of their area, so both
# stay small to keep the die near 2:1.
set fp_north_margin    2.0
set fp_north_gap       4.0
set fp_row_halo        1.0
set fp_pin_halo        6.0
set fp_block_halo      1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer      M7
set pdn_m7_pitch       10.8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set route_signal       M2-M7
set route_clock        M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.55
set place_slew_margin  10
set place_cap_margin   10
set place_setup_margin 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The slices carry chains 0 to 3 in their own layout; chain 4 takes the
# top's own flops
set scan_chains {
  {top scan_in[4] scan_out[4] *}
}
set scan_band          8.0
