# ============================================================================
# level_figures.tcl
# SLVT share, utilisation, channels and cell count of a level
# ============================================================================

set root   [file normalize [file dirname [info script]]/..]
set level  $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)

if {![info exists ::env(FLOW_VT)]} {
  set ::env(FLOW_VT) {R L SL}
}
source $root/flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit     0.35
# Routed slice, 52% within the band of the specification's section 10.2
set util_band      {0.495 0.525}
set channel_limit  10.0
set cell_estimate  [dict get {mrr_slice 25000 mrr_top 14000} $level]

set failures 0

proc result {name ok text} {
  puts [format "%-6s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc info_line {name text} {
  puts [format "%-6s %-18s %s" info $name $text]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The final DEF once it exists, else the placed one, unless a stage or a
# file is named
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
} elseif {[file exists $folder/final.def]} {
  set stage final
} else {
  set stage 3_place
}
set def $folder/$stage.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set def $::env(CHECK_DEF)
  set stage [file rootname [file tail $def]]
}
if {![file exists $def]} {
  puts "LEVEL_FIGURES FAIL $level, $def missing"
  exit 1
}

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {$level eq "mrr_top"} {
  read_lef $folder/../mrr_slice/views/mrr_slice.lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
info_line database "$level $stage ([expr {$stage eq "final" ? "routed" : "not routed yet"}])"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Fill and decaps carry no logic and are left out of every figure; taps
# count towards the area but not the cell count
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set share [expr {$cells ? double($slvt) / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# ----------------------------------------------------------------------------
# Utilisation of the slice
# ----------------------------------------------------------------------------

# The rows stop short of the SRAMs, so the core is the box of the rows and
# the macros together
if {$level eq "mrr_slice"} {
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] llx lly urx ury
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set lly [expr {min($lly, [$box yMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set ury [expr {max($ury, [$box yMax])}]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set core_area [expr {[um [expr {$urx - $llx}]] * [um [expr {$ury - $lly}]]}]
  set util [expr {$cell_area / ($core_area - $macro_area)}]
  lassign $util_band util_low util_high
  result utilisation [expr {$util >= $util_low && $util <= $util_high}] \
    [format "%.1f%%, %.0f um2 of cells and taps over %.0f um2 of core less %.0f um2 of macros (%.1f%% to %.1f%%)" \
      [expr {100 * $util}] $cell_area $core_area $macro_area [expr {100 * $util_low}] [expr {100 * $util_high}]]
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

if {$level eq "mrr_top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mrr_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set widths {}
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set west [lindex $slices [expr {$index - 1}] 1]
    set east [lindex $slices $index 1]
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend widths [format %.1f $width]
    result channel [expr {$width >= 0 && $width <= $channel_limit}] \
      [format "%.1f um between %s and %s (at most %.0f um)" $width [$west getName] [$east getName] $channel_limit]
  }
  if {[llength $slices] != 4} {
    result channel 0 "[llength $slices] slices found, 4 expected"
  }
}

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

info_line cell_count [format "%d cells placed without fill, decaps and %d taps, estimate %d (%+.1f%%)" \
  $cells $taps $cell_estimate [expr {100.0 * ($cells - $cell_estimate) / $cell_estimate}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures [format "%s %s cells %d slvt %.1f%%" $level $stage $cells [expr {100 * $share}]]
if {$level eq "mrr_slice"} {
  append figures [format " utilisation %.1f%%" [expr {100 * $util}]]
} else {
  append figures " channels [join $widths { }] um"
}
if {$failures} {
  puts "LEVEL_FIGURES FAIL $failures, $figures"
  exit 1
}
puts "LEVEL_FIGURES PASS $figures"
exit 0
