# ============================================================================
# picture.tcl
# Picture of a level's layout from its DEF
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/kit.tcl
set flow_build $::env(FLOW_BUILD)
set flow_level $::env(FLOW_LEVEL)
source $::env(FLOW_ROOT)/flow/$flow_level/setup.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach block $flow_blocks {
  read_lef $flow_build/../$block/views/$block.lef
}
# The placed layout by default; FLOW_STAGE, FLOW_PICTURE and
# FLOW_RESOLUTION (um a pixel) choose another stage, file and scale
set stage      [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
set picture    [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$flow_build/placed.png"}]
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 0.1}]
read_def $flow_build/$stage.def

# FLOW_HOLD_CELLS=1 draws the macros, the pins, the hold cells and the
# spare cells alone, with the wires, fill and other cells hidden. The highlight needs the
# gui, so openroad must run with -gui for it.
if {![info exists ::env(FLOW_HOLD_CELLS)] || !$::env(FLOW_HOLD_CELLS)} {
  save_image -resolution $resolution $picture
  exit
}
if {![gui::enabled]} {
  error "the hold cell picture needs openroad -gui"
}

# Hold cells by the names that the hold repair and the scripted ECO give
set block [ord::get_db_block]
set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(hold[0-9]|eco_hold)} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
    incr hold_cells
  }
}
if {$hold_cells == 0} {
  error "no hold cells in $flow_build/$stage.def"
}
puts "picture: $hold_cells hold cells highlighted"

# Spare cells in a colour of their own
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 1
    incr spare_cells
  }
}
puts "picture: $spare_cells spare cells highlighted"

foreach control {
  "Shape Types/Routing/*"
  "Shape Types/Special Routing/*"
  "Nets/Power"
  "Nets/Ground"
  "Instances/StdCells/*"
  "Instances/Physical/*"
  "Misc/Instances/Pins"
} {
  gui::set_display_controls $control visible false
}

# The die and a margin for the pin markers
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set margin 3.0
set area   [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
                 [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
save_image -resolution $resolution -area $area $picture
