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

save_image -resolution $resolution $picture
