# ============================================================================
# floorplan.tcl
# Lookup slice macros, pins and power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core = routed cells / target utilisation + macros, where the routed cells
# are the scan netlist times the growth to routing. The slice stands taller
# than wide so that the die stays near 2:1 with four slices in a row.
set routed_area [expr {($cell_area + $scan_area) * $fp_growth}]
set core_need   [expr {$routed_area / $fp_target_util + $macro_area}]

set core_width  [expr {sqrt($core_need / $fp_aspect)}]
set core_height [expr {max($core_width * $fp_aspect, $fp_min_core_height)}]
set core_width  [expr {max($core_need / $core_height, $fp_min_core_width)}]

flow_outline $core_width $core_height [list \
  [list "synthesised cells"             [format "%.1f um2" $cell_area]] \
  [list "scan swap ($flop_count flops)" [format "%.1f um2" $scan_area]] \
  [list "growth to routing"             [format "%.2f" $fp_growth]] \
  [list "routed cells, estimate"        [format "%.1f um2" $routed_area]] \
  [list "macros"                        [format "%.1f um2" $macro_area]] \
  [list "target utilisation"            [format "%.2f" $fp_target_util]]]

lassign [flow_core_box] core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set node_srams   [flow_macros fakeram7_64x256]
set record_srams [flow_macros fakeram_256x64]
lassign [flow_master_size fakeram7_64x256] node_width node_height
lassign [flow_master_size fakeram_256x64]  record_width record_height

# Macro placement snaps each SRAM up onto the 48 nm pitch of its M4 pins,
# so the stacks start from the highest pitch line inside the core
set pin_pitch 0.048
set stack_top [expr {floor($core_ury / $pin_pitch + 1e-6) * $pin_pitch}]

# Node SRAMs stacked in the north-east corner, pins facing west to the
# comparators
# Stacked SRAMs stand a small gap apart: abutted, the router could not
# reach the M4 pins next to the shared edge without touching the other
# macro.
set y [expr {$stack_top + $fp_macro_gap}]
foreach inst $node_srams {
  set y [expr {$y - $fp_macro_gap - $node_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_urx - $node_width}] $y] -orientation R0
}

# Record SRAMs down the west edge, mirrored so that their pins face east.
# The bank that does not fit there goes below the node SRAMs.
set west_fit [expr {int(($core_ury - $core_lly - $fp_pin_halo) / $record_height)}]
set west_fit [expr {min($west_fit, [llength $record_srams] - 1)}]

set west_y [expr {$stack_top + $fp_macro_gap}]
set east_y $y
set index 0
foreach inst $record_srams {
  if {$index < $west_fit} {
    set west_y [expr {$west_y - $fp_macro_gap - $record_height}]
    place_macro -macro_name [$inst getName] -location [list $core_llx $west_y] -orientation MY
  } else {
    set east_y [expr {$east_y - $fp_macro_gap - $record_height}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_urx - $record_width}] $east_y] -orientation R0
  }
  incr index
}

foreach inst [concat $node_srams $record_srams] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Room beside the SRAM pins
# ----------------------------------------------------------------------------

# The SRAM inputs need about five hold buffers each at the fast corner.
# A soft blockage keeps global placement out of a strip beside each pin
# edge, and the legaliser puts the hold buffers there later.
foreach inst [concat $node_srams $record_srams] {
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
  create_blockage -region $strip -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Requests and responses on the south edge, update bus, log and test on the
# north edge, the clock in the middle of the south edge
set die_box   [$block getDieArea]
set die_mid_x [expr {double([$die_box xMax] + [$die_box xMin]) / 2 / $dbu}]

place_pin -pin_name clk -layer M5 -location [list $die_mid_x 0] -force_to_die_boundary

set south_pins [get_ports {req_* rsp_* rst_n}]
set north_pins [get_ports {upd_* log_* scan_* test_mode}]

set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "bottom:%.2f-%.2f" [expr {$die_mid_x - 1}] [expr {$die_mid_x + 1}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's
# M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over each SRAM reach its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit_macros \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
