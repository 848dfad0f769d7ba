# ============================================================================
# estimate_parasitics.tcl
# Placement estimate of a level's wires as SPEF
# ============================================================================

set root   [file normalize [file dirname [info script]]/..]
set level  $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)
set stage  $::env(CHECK_STAGE)

if {![info exists ::env(FLOW_VT)]} {
  set ::env(FLOW_VT) {R L SL}
}
source $root/flow/lib/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {$level eq "mrr_top"} {
  read_lef $folder/../mrr_slice/views/mrr_slice.lef
}
foreach lib [concat $kit_libs_slow $kit_macro_libs] {
  read_liberty $lib
}
if {$level eq "mrr_top"} {
  read_liberty $folder/../mrr_slice/views/mrr_slice_slow.lib
}

read_def $folder/$stage.def
source $kit_rc_tcl

# The kit has one set of layer values, so one estimate serves every corner
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
