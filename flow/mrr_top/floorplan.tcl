# ============================================================================
# floorplan.tcl
# Registry top outline, slices, SRAMs, pins and power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slices [flow_macros mrr_slice]
set srams  [flow_macros fakeram_256x64]
lassign [flow_master_size mrr_slice]      slice_width slice_height
lassign [flow_master_size fakeram_256x64] sram_width  sram_height

# The M7 pitch divides the slice pitch, so that the M7 straps cross every
# slice at the same offsets and the slice's feed points hold for each copy.
# The channel is what the pitch leaves beside the slice.
set pdn_m7_pitch [expr {ceil(($slice_width + $fp_channel) / $pdn_m7_per_slice / $pdn_m7_track) * $pdn_m7_track}]
set fp_channel   [expr {$pdn_m7_per_slice * $pdn_m7_pitch - $slice_width}]

# Four slices in a row with their channels, a south strip below them and a
# north strip for the top's SRAMs and logic above
set row_width   [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $fp_channel}]
set north_strip [expr {$sram_height + $fp_north_margin}]
set core_height [expr {$fp_south_strip + $slice_height + $fp_north_gap + $north_strip}]

# One um of slack lets the slices snap to the tracks inside the core
flow_outline [expr {$row_width + 1.0}] $core_height [list \
  [list "slice"                  [format "%.3f x %.3f um" $slice_width $slice_height]] \
  [list "channel between slices" [format "%.3f um" $fp_channel]] \
  [list "M7 strap pitch"         [format "%.3f um" $pdn_m7_pitch]] \
  [list "south strip"            [format "%.1f um" $fp_south_strip]] \
  [list "north strip"            [format "%.1f um" $north_strip]] \
  [list "top cells, synthesised" [format "%.1f um2" $cell_area]] \
  [list "scan swap ($flop_count flops)" [format "%.1f um2" $scan_area]]]

lassign [flow_core_box] core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# West to east by instance name, pins of requests and responses south
set x $core_llx
set slice_y [expr {$core_lly + $fp_south_strip}]
set slice_spans {}
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  lappend slice_spans [list $x [expr {$x + $slice_width}]]
  set x [expr {$x + $slice_width + $fp_channel}]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# SRAMs one row below the north edge of the core, so that snapping to the
# tracks keeps them inside and no row is left above them. Log SRAM at the west end,
# mirrored so that its pins face the register-port logic. Master-table
# banks in pairs either side of the engine at the centre, pins facing
# inwards, with a pin strip and a channel beside each.
set sram_y   [expr {$core_lly + floor(($core_ury - $core_lly - $sram_height) / 0.27) * 0.27 - 0.27}]
set centre_x [expr {($core_llx + $core_urx) / 2}]
set pitch    [expr {$sram_width + $fp_pin_halo + $fp_channel}]

set table_srams {}
foreach inst $srams {
  if {[string match u_denial_log* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $core_llx $sram_y] -orientation MY
  } else {
    lappend table_srams $inst
  }
}

set half [expr {[llength $table_srams] / 2}]
set index 0
foreach inst $table_srams {
  if {$index < $half} {
    set slot [expr {$half - $index}]
    set x [expr {$centre_x - $fp_pin_halo - $slot * $pitch + $fp_channel}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  } else {
    set slot [expr {$index - $half}]
    set x [expr {$centre_x + $fp_pin_halo + $slot * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  }
  incr index
}

foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $urx $lly [expr {$urx + $fp_pin_halo}] $ury]
  } else {
    set strip [list [expr {$llx - $fp_pin_halo}] $lly $llx $ury]
  }
  # Room for the hold buffers on the SRAM inputs
  create_blockage -region $strip -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each slice's requests and responses on the south edge in front of it
set index 0
foreach span $slice_spans {
  lassign $span x1 x2
  set ports [get_ports [list req${index}_* rsp${index}_*]]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" [expr {$x1 + 2}] [expr {$x2 - 2}]]
  incr index
}

# Clock and reset below the channel between u_slice1 and u_slice2
set middle [expr {([lindex $slice_spans 1 1] + [lindex $slice_spans 2 0]) / 2}]
place_pin -pin_name clk   -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary

# Register port on the west edge, test on the north edge
set_io_pin_constraint -pin_names [get_ports reg_*] -region left:*
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region top:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "bottom:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 3}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 in the strips and channels, M7
# straps over the whole die with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of the default array stand too close on V6, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# The slices' M6 supply pins join the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells mrr_slice \
  -orient {R0 R180 MX MY} -halo [list $fp_block_halo $fp_block_halo $fp_block_halo $fp_block_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# M5 straps over each SRAM reach its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
