# ============================================================================
# reports.tcl
# Timing, SRAM path, cell and utilisation reports
# ============================================================================

proc flow_path_line {label path} {
  if {$path eq ""} {
    return [format "%-34s %9s  %s" $label "-" "no path"]
  }
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  format "%-34s %9.1f  %s -> %s" $label $slack $from $to
}

proc flow_worst_path {args} {
  lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc flow_reports {stage} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set report $::flow_report

  # --------------------------------------------------------------------------
  # Timing at the slow corner
  # --------------------------------------------------------------------------

  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/${stage}_electrical.rpt

  set worst_setup [worst_slack -max]
  set worst_hold  [worst_slack -min]
  set total       [total_negative_slack -max]

  # --------------------------------------------------------------------------
  # Paths into and out of each SRAM
  # --------------------------------------------------------------------------

  set sram_lines {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set cell [get_cells $name]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    lappend sram_lines [flow_path_line "into $name" [flow_worst_path -corner slow -to $inputs]]
    lappend sram_lines [flow_path_line "out of $name" [flow_worst_path -corner slow -through $outputs]]
  }

  # --------------------------------------------------------------------------
  # Cells, threshold voltages and utilisation
  # --------------------------------------------------------------------------

  set counts [dict create logic 0 buffers 0 flops 0 clock_gates 0 taps 0 macros 0]
  set vt     [dict create R 0 L 0 SL 0]
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr vt $flavour
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set placed_cells [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts flops] + [dict get $counts clock_gates]}]
  set plan_util    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  set signoff_util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set out [open $report/${stage}_summary.rpt w]
  puts $out "$::flow_level after $stage"
  puts $out ""
  puts $out [format "%-34s %9.1f ps" "worst setup slack, slow"  $worst_setup]
  puts $out [format "%-34s %9.1f ps" "total negative slack"     $total]
  puts $out [format "%-34s %9.1f ps" "worst hold slack, ideal clock" $worst_hold]
  puts $out ""
  foreach line $sram_lines {
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-34s %9d" "placed cells (no taps)" $placed_cells]
  dict for {kind count} $counts {
    puts $out [format "  %-32s %9d" $kind $count]
  }
  dict for {flavour count} $vt {
    puts $out [format "  %-32s %9d  %5.1f%%" "${flavour}VT cells" $count [expr {$placed_cells ? 100.0 * $count / $placed_cells : 0}]]
  }
  puts $out [format "%-34s %9.1f um2" "standard-cell area" $cell_area]
  puts $out [format "%-34s %9.1f um2" "tap area"           $tap_area]
  puts $out [format "%-34s %9.1f um2" "macro area"         $macro_area]
  puts $out [format "%-34s %9.1f um2" "core area"          $core_area]
  puts $out [format "%-34s %9.1f %%"  "utilisation, cells over core less macros" $plan_util]
  puts $out [format "%-34s %9.1f %%"  "utilisation, sign-off (macros counted)"   $signoff_util]
  close $out
}
