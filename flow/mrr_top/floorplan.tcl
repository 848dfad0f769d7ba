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
# tracks keeps them inside and no row is left above them. Log SRAM at the
# west end, mirrored so that its pins face the register-port logic.
# Master-table banks in pairs either side of an open centre for the engine
# and its staging buffer, all with their pins towards the centre. The
# inner banks face the centre itself and the outer ones a channel of their
# own, which their wires leave over the inner bank.
set sram_y   [expr {$core_lly + floor(($core_ury - $core_lly - $sram_height) / 0.27) * 0.27 - 0.27}]
set centre_x [expr {([lindex $slice_spans 1 1] + [lindex $slice_spans 2 0]) / 2}]
set inner_west [expr {$centre_x - $fp_centre_width / 2 - $sram_width}]
set inner_east [expr {$centre_x + $fp_centre_width / 2}]

set table_srams {}
foreach inst $srams {
  if {[string match u_denial_log* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $core_llx $sram_y] -orientation MY
  } else {
    lappend table_srams $inst
  }
}

set bank_places [list \
  [list [expr {$inner_west - $fp_bank_channel - $sram_width}] MY] \
  [list $inner_west MY] \
  [list $inner_east R0] \
  [list [expr {$inner_east + $sram_width + $fp_bank_channel}] R0]]
foreach inst $table_srams place $bank_places {
  lassign $place x orientation
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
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
# Engine region and channels
# ----------------------------------------------------------------------------

# The engine and its staging buffer stay in the open centre between the
# inner banks' pin strips, so that the sixteen-way read spans tens of um
set box_west [expr {$inner_west + $sram_width + $fp_pin_halo}]
set box_east [expr {$inner_east - $fp_pin_halo}]
set box_south [expr {$slice_y + $slice_height}]
set region [odb::dbRegion_create $block engine]
odb::dbBox_create $region [expr {int($box_west * $dbu)}] [expr {int($box_south * $dbu)}] \
  [expr {int($box_east * $dbu)}] [expr {int($core_ury * $dbu)}]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(stage_buffer|update_engine)\.} [$inst getName]]} {
    $region addInst $inst
    lappend members $inst
  }
}

# Only registers and clock gates keep their module's name. The gates
# between them join the region too, or global placement pushes the
# sixteen-way muxes out of it and across the next SRAM. The walk runs back
# from data and enable pins and forward from outputs, through gates alone.
# A gate fed by a port, a macro or a register outside the region stays
# out: the core reset's gates had joined and pulled the reset synchroniser
# to the centre, 130 um from the log that it also resets.
proc region_sequential {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc region_gate {inst} {
  if {[$inst getRegion] ne "NULL" || [region_sequential $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [$driver getRegion] eq "NULL" && [region_sequential $driver]} {
        return 0
      }
    }
  }
  return 1
}

proc region_walk {region inst depth} {
  if {$depth == 0} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {D ENA A A1 A2 A3 B B1 B2 B3 C C1 C2 D1 D2}} {
      continue
    }
    if {[$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set forward [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
      set backward [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
      if {($forward || $backward) && [region_gate $neighbour]} {
        $region addInst $neighbour
        region_walk $region $neighbour [expr {$depth - 1}]
      }
    }
  }
}

foreach inst $members {
  region_walk $region $inst $fp_region_depth
}

# Global placement had packed the channels between slices with engine
# logic, whose wires then overflowed at the channels' north ends. The
# channels keep the clock branch, the reset and the repair buffers.
foreach left [lrange $slice_spans 0 end-1] right [lrange $slice_spans 1 end] {
  create_blockage -region [list [lindex $left 1] $slice_y [lindex $right 0] [expr {$slice_y + $slice_height}]] -soft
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

# Register port on the west edge beside the north strip, where its logic
# stands, and test on the north edge
set_io_pin_constraint -pin_names [get_ports reg_*] \
  -region [format "left:%.2f-%.2f" [expr {$slice_y + $slice_height}] $core_ury]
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
# A VSS and a VDD strap straddle the middle of every slice, where the IR run
# counts the slice's current. Off by 1.4 to 2.0 um, the top's drop rose
# from 1.62% to 2.31%.
set m7_offset [expr {fmod($slice_width / 2 - 0.336, $pdn_m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset $m7_offset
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
