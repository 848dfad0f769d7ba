# ============================================================================
# cell_classes.tcl
# Cells of a level counted by class from a DEF
# ============================================================================

# openroad -exit scripts/cell_classes.tcl with CELL_LEVEL (mrr_slice or
# mrr_top) and CELL_DEF (any stage's DEF). The top also needs
# CELL_SLICE_LEF. Prints one line a class and exits 1 if a cell fits none.

set root  [file normalize [file dirname [info script]]/..]
set level $::env(CELL_LEVEL)
set def   $::env(CELL_DEF)

source $root/flow/lib/kit.tcl
source $root/scripts/cell_class_rules.tcl
class_read_layout $level $def [expr {$level eq "mrr_top" ? $::env(CELL_SLICE_LEF) : ""}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set others {}
foreach class [concat [dict keys $order] other] {
  dict set counts $class 0
  dict set areas  $class 0.0
}

foreach inst [$block getInsts] {
  set class  [classify $inst]
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  if {$class eq "other"} {
    lappend others [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Placed cells as the sign-off command counts them: no fill, decap, tap or
# macro
set not_placed {tap fill macro}

puts [format "%-52s %8s %11s  %s" "class ($level, [file tail $def])" cells "area um2" placed]
set placed 0
set placed_area 0.0
foreach {class label} $order {
  set count [dict get $counts $class]
  set area  [dict get $areas $class]
  set counted [expr {$class ni $not_placed}]
  if {$counted} {
    incr placed $count
    set placed_area [expr {$placed_area + $area}]
  }
  puts [format "%-52s %8d %11.1f  %s" $label $count $area [expr {$counted ? "yes" : "no"}]]
}
puts [format "%-52s %8d %11.1f" "Placed cells" $placed $placed_area]

if {[llength $others]} {
  puts "CELL_CLASSES FAIL [llength $others] cells of no class: [lrange $others 0 9]"
  exit 1
}
puts "CELL_CLASSES PASS $level placed $placed"
exit 0
