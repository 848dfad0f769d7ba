# ============================================================================
# setup.tcl
# Registry top settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The layout is closed at the faster grade's constraints, 800 ps, and
# signed off at both grades
set flow_speed_grade   1.25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set flow_blocks        {mrr_slice}
set synth_effort       medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fp_core_margin     1.08
# Least gap between neighbouring slices; the M7 pitch widens it (at most
# 10 um). At 6 um the narrower slice of release 1.2 left the die at 1.78:1.
set fp_channel         9.0
# South strip for the port buffers and the clock trunk
set fp_south_strip     8.0
# Rows of the north strip below the top's SRAMs (42 um), and the gap
# between the slices' north edge and that strip. The strip's rows beside
# the SRAMs hold the top's logic at about a fifth of their area, so both
# stay small to keep the die near 2:1.
set fp_north_margin    2.0
set fp_north_gap       6.0
set fp_row_halo        1.0
set fp_pin_halo        6.0
set fp_block_halo      1.0
# Open centre of the north strip between the inner master-table banks, for
# the engine and staging buffer, and the channel in front of each outer
# bank's pins
set fp_centre_width    66.0
set fp_bank_channel    16.0
# Gates taken into the engine region from its registers, in levels
set fp_region_depth    6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer      M7
# M7 straps of each net per slice pitch, on the M7 track
set pdn_m7_per_slice   9
set pdn_m7_track       0.064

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
# Spare cells
# ----------------------------------------------------------------------------

# About 1% of the placed cells, on a grid alone
set spare_gates {
  NAND2x1_ASAP7_75t_L 24
  INVx2_ASAP7_75t_L   20
  NOR2x1_ASAP7_75t_L  16
  OAI21x1_ASAP7_75t_L 14
  AOI21x1_ASAP7_75t_L 10
  BUFx4_ASAP7_75t_L   24
}
set spare_flops         6
set spare_cluster       10
set spare_clock_port    clk
set spare_dense_modules {}
set spare_dense_share   0.0
set spare_dense_pitch   6.0
set spare_halo          1.0
set spare_reach         3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The slices carry chains 0 to 3 in their own layout; chain 4 takes the
# top's own flops
set scan_chains {
  {top scan_in[4] scan_out[4] *}
}
set scan_band          8.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_wire_layer          M5
set cts_buffers             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer         BUFx16f_ASAP7_75t_R
set cts_trunk_buffer        BUFx16f_ASAP7_75t_R
set cts_delay_buffer        BUFx2_ASAP7_75t_R
set cts_cluster_size        24
set cts_cluster_diameter    20
set cts_max_skew            15
# SRAM clock buffers fed two levels above the leaves, and sized to a
# lead on the top's registers, as in the slice
set cts_sram_level          2
set cts_sram_buffer         BUFx12f_ASAP7_75t_R
set cts_sram_lead           20
# Delay that a slice driver's size can add, up to about half a BUFx2
set cts_trim_range          12
set cts_trim_buffers        {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                             BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}

# Every flop and SRAM of the die lies within 490 to 590 ps of the clk pin
# at the slow corner, without derates. Inside the top, a routed slice's
# SRAMs and flops lie about 218 to 286 ps behind its clock pin when it is
# closed at 800 ps, so the pin belongs near 288 ps. The tree is built on
# placement estimates, which read it about 40 ps later than the extracted
# layout, so both aims below are estimates: each slice clock pin, and the
# middle of the top's own registers.
set cts_slice_pin_aim       322
set cts_branch_aim          586

set cts_setup_margin        10
set cts_hold_margin         5
set cts_hold_buffer_percent 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments  {M2-M3 0.30 M4-M7 0.20}
set route_setup_margin 5

# Just under zero. With a positive margin, the router's hold repair pads
# every endpoint near the margin up to a share of all instance area, and at
# the top that area is mostly slices and SRAMs (3,445 cells in run 009).
set route_hold_margin  -0.1
set route_time_limit   2400

# ----------------------------------------------------------------------------
# Routed repair and edits
# ----------------------------------------------------------------------------

set eco_rounds         3
set eco_hold_buffer    BUFx2_ASAP7_75t_R
# The fourth chain starts at a spare flop in the north strip. Flat timing
# at FF, whose mean clock arrival takes in the slices' flops, read its scan
# input 8 ps short of hold after the repair rounds.
set eco_hold_pins      {spare_flop_3/SI}
# Buffers after each reset port
set eco_reset_buffers  {rst_n 1 reg_rst_n 2}

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------

# Pitch of each net's M8 straps on the chip
set feed_m8_pitch      40.0
