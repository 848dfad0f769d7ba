# ============================================================================
# floorplan.tcl
# Outline, rows, macros, pins, taps, grid and scan swap
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl

flow_load_netlist $flow_build/synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    incr flop_count
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core boxes in um, rows and tracks, and the sizing record
proc flow_outline {core_width core_height sizing} {
  set site_width 0.054
  set row_height 0.270
  set margin     $::fp_core_margin

  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_width   [expr {$core_width + 2 * $margin}]
  set die_height  [expr {$core_height + 2 * $margin}]

  initialize_floorplan \
    -site      $::kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  source $::kit_tracks
  set_routing_layers -signal $::route_signal -clock $::route_clock

  lappend sizing [list "core" [format "%.3f x %.3f um" $core_width $core_height]]
  lappend sizing [list "die"  [format "%.3f x %.3f um" $die_width $die_height]]
  set out [open $::flow_report/floorplan_sizing.rpt w]
  foreach row $sizing {
    puts $out [format "%-34s %s" {*}$row]
  }
  close $out
}

proc flow_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc flow_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc flow_core_box {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$block getCoreArea]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# ----------------------------------------------------------------------------
# Macros, pins and grid of the level
# ----------------------------------------------------------------------------

source $flow_root/flow/$flow_level/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master $kit_tap_cell \
  -endcap_master  $kit_tap_cell \
  -halo_width_x   $fp_row_halo \
  -halo_width_y   $fp_row_halo
global_connect

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

pdngen
global_connect

# The grid must reach every tap and SRAM before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_report/floorplan_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap $flow_build/scan_swap.rpt

flow_hook after_floorplan
flow_save 1_floorplan

report_design_area > $flow_report/floorplan_area.rpt
