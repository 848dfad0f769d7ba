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

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {$level eq "mrr_top"} {
  read_lef $::env(CELL_SLICE_LEF)
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Instance name prefixes that the flow's own steps and the repairs give
# their cells, tried in order before the master's name
set by_name {
  clock_tree   {^clkbuf_}
  clock_trunk  {^clk_(trunk|branch|slices|sram)}
  clock_delay  {^clk_delay}
  hold         {^(hold[0-9]|eco_hold)}
  reset_chain  {^eco_reset}
  port_buffer  {^(input|output)[0-9]+$}
  repair       {^(rebuffer|load_slew|max_length|wire|split)[0-9]+$}
  restructured {^remap[0-9]+$}
}

# Cells that keep their synthesised names, by master
set by_master {
  scan_flop    {^SDF}
  plain_flop   {^DFF}
  clock_gate   {^ICG}
  tie          {^TIE}
}

set order {
  logic        "Logic from synthesis"
  restructured "Logic rebuilt by setup repair"
  scan_flop    "Scan flops"
  plain_flop   "Plain flops (synchroniser first stages)"
  clock_gate   "Clock gates"
  clock_tree   "Clock tree buffers"
  clock_trunk  "Clock trunk and SRAM clock buffers"
  clock_delay  "Clock delay chains"
  hold         "Hold cells"
  reset_chain  "Reset port chain"
  repair       "Repair buffers (setup, slew, capacitance, length)"
  port_buffer  "Port buffers"
  tie          "Tie cells"
  tap          "Taps and end caps"
  fill         "Fill and decaps"
  macro        "Macros and hardened blocks"
}

# Synthesis names its cells _N_ or after a register
set synthesised {^(_[0-9]+_|.*\$.*|u_.*)$}

proc classify {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  foreach {class pattern} $::by_name {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  foreach {class pattern} $::by_master {
    if {[regexp $pattern $cell]} {
      return $class
    }
  }
  if {[regexp $::synthesised $name]} {
    return logic
  }
  return other
}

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
