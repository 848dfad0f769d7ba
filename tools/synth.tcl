# ============================================================================
# synth.tcl
# Gate-level synthesis of one level with gatesyn
# ============================================================================

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)
set root   $::env(FLOW_ROOT)
set rtl    $::env(FLOW_RTL)

source $root/flow/lib/kit.tcl
source $root/flow/$level/setup.tcl

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell libraries first, since the first one read sets the time unit (ps).
# Hardened blocks and SRAMs follow.
read_liberty -dont_use $kit_dont_use {*}$kit_libs_slow
foreach block $flow_blocks {
  read_liberty $build/../$block/views/${block}_slow.lib
}
read_liberty {*}$kit_macro_libs

# A revision that must fit the spare cells is mapped onto their types alone
if {[info exists ::env(FLOW_CELL_SET)] && $::env(FLOW_CELL_SET) eq "spare"} {
  set_dont_use *
  unset_dont_use $kit_spare_map_cells
}

set libraries [open $build/libraries.txt w]
foreach lib [concat $kit_libs_slow [lmap block $flow_blocks { string cat $build/../$block/views/${block}_slow.lib }] $kit_macro_libs] {
  puts $libraries $lib
}
close $libraries

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers stay one for one with the RTL and keep their polarity, so the
# equivalence and register checks can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high $kit_tie_high -low $kit_tie_low

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach block $flow_blocks {
  lappend boxes -blackbox $block
}
read_rtl -top $level {*}$boxes {*}$rtl
link_design $level

set ::SIGNOFF_MODE func
set ::SPEED_GRADE $flow_speed_grade
read_sdc -read_dir /opt/signoff $root/constraints/$level.sdc

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

file delete -force $build/stages
synthesize -effort $synth_effort -stages $build/stages

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_netlist $build/synth.v

file mkdir $build/reports
report_results                      > $build/reports/synth_results.rpt
report_cell_usage -flat             > $build/reports/synth_cells.rpt
report_design_area                  > $build/reports/synth_area.rpt
report_checks -path_count 20        > $build/reports/synth_timing.rpt
report_wns                          > $build/reports/synth_wns.rpt
write_cell_counts -netlist $build/synth.v -top $level $build/synth_counts.txt
