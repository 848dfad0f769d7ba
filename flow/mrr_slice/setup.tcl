# ============================================================================
# setup.tcl
# Lookup slice settings by stage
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

set flow_blocks        {}
set synth_effort       medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Routed standard-cell area over core area less macros
set fp_target_util     0.52
# Routed over synthesised cell area (scan swap counted apart). With the
# SRAMs clocked ahead of their flops and delay cells for hold, the clock
# tree, repair and about 460 hold cells took 1.10 at 941 ps, and 1.12 when
# the layout closes at 800 ps. The setting sits a little above that, so
# that the routed slice lands inside its band rather than at its top.
set fp_growth          1.13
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
# Gap between stacked SRAMs, two rows
set fp_macro_gap       0.54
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
# Spare cells
# ----------------------------------------------------------------------------

# Twice the atomic quiesce cones as mapped onto the spare types, and two
# buffers a cluster for repair (specification, section on spare cells)
set spare_gates {
  NAND2x1_ASAP7_75t_L 60
  INVx2_ASAP7_75t_L   44
  NOR2x1_ASAP7_75t_L  40
  OAI21x1_ASAP7_75t_L 34
  AOI21x1_ASAP7_75t_L 26
  BUFx4_ASAP7_75t_L   48
}
set spare_flops         12
set spare_cluster       10
set spare_clock_port    clk
# The patch's cones lie between the admit queue's control registers and
# the update port, and read the entries' operation bits, which stand about
# 100 um from the admit decision. A dense group gathers at each, so that a
# term and a buffer for the long run can start beside those bits.
set spare_dense_modules {
  {admit_control {u_admit.read_ptr* u_admit.count* u_admit.credits* u_admit.adm_valid*}}
  {update_port   {u_update.*}}
  {admit_entries {u_admit.g_entry*.entry_q*20* u_admit.g_entry*.entry_q*21*}}
}
set spare_dense_share   0.6
set spare_dense_pitch   6.0
set spare_halo          1.0
set spare_reach         3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain name, its input and output ports and the flops it takes
set scan_chains {
  {slice scan_in scan_out *}
}

# Height of the serpentine bands that order each chain, in um
set scan_band          8.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_wire_layer          M5
set cts_buffers             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer         BUFx16f_ASAP7_75t_R
set cts_cluster_size        24
set cts_cluster_diameter    20
set cts_max_skew            15
# Each SRAM gets a clock buffer of its own, fed from the tree this many
# levels above the leaf buffers (1 is the leaf's input) and sized to a lead
# on the mean flop at the slow corner, on placement estimates without
# derates. The SRAMs then clock ahead of the flops that launch into them,
# which needs no hold cells at their inputs, and the lead is what the
# die's insertion window leaves.
set cts_sram_level          3
set cts_sram_buffer         BUFx12f_ASAP7_75t_R
set cts_sram_lead           32
set cts_trim_buffers        {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                             BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}

set cts_setup_margin        10
set cts_hold_margin         5
set cts_hold_buffer_percent 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing
set route_adjustments  {M2-M3 0.30 M4-M6 0.20}
set route_setup_margin 5
set route_hold_margin  3
set route_time_limit   2400

# ----------------------------------------------------------------------------
# Routed repair and edits
# ----------------------------------------------------------------------------

set eco_rounds         3
set eco_hold_buffer    BUFx2_ASAP7_75t_R
# Pins left missing hold after the repair rounds, from the last sign-off
set eco_hold_pins      {}
# Buffers after the rst_n port
set eco_reset_buffers  3
