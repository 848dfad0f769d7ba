# ============================================================================
# picture.tcl
# Picture of the placed layout from its DEF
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
read_def $flow_build/3_place.def

save_image -resolution 0.1 $flow_build/placed.png
