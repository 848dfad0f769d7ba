# ============================================================================
# clock.tcl
# Lookup slice clock tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, so its estimate takes M5.
set_wire_rc -clock -layer $cts_wire_layer

# Placement leaves a clock gate beside its enable logic, up to tens of um
# from the registers it drives, and the gated branches then came 40 to
# 70 ps late. Each gate moves to the middle of its registers first.
clock_gates_to_sinks
detailed_placement

# The tree builder would put the SRAMs on a macro tree of their own, with
# arrivals far from the flops. Their clock pins leave the net and are hung
# on the register tree once it stands.
set sram_clocks [clock_detach [clock_macro_pins $kit_macros clk]]

clock_tree_synthesis \
  -buf_list             $cts_buffers \
  -root_buf             $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew             $cts_max_skew \
  -apply_ndr            none

# SRAMs ahead of the flops that launch into them, for hold at their inputs
# and the read paths out of them
set attached [clock_attach_buffered $sram_clocks $cts_sram_level $cts_sram_buffer clk]
detailed_placement

# Each SRAM's buffer then takes the size that brings its pin nearest a
# fixed lead on the mean of the flops, measured without derates like the
# top's window
set ::clock_tree_built 1
flow_read_constraints
unset_timing_derate
estimate_parasitics -placement
set sram_pins [lmap pair $sram_clocks { set iterm [lindex $pair 0]; list [[$iterm getInst] getName]/clk }]
set flop_mean [clock_mean_under clk $sram_pins]
foreach pin $sram_pins {
  set buffer [lindex [lsearch -inline -index 0 $attached [file dirname $pin]] 2]
  set target [expr {$flop_mean - $cts_sram_lead}]
  set cell [clock_trim [[ord::get_db_block] findInst $buffer] $cts_trim_buffers $pin $target]
  lappend sizes [list $pin $cell [clock_pin_arrival $pin]]
}
set out [open $flow_report/cts_sram_clocks.rpt w]
foreach line $attached {
  puts $out [format "%-24s %-40s %s" {*}$line]
}
puts $out [format "%-28s %8.1f ps" "flop mean" $flop_mean]
foreach line $sizes {
  puts $out [format "%-28s %-22s %8.1f ps" {*}$line]
}
close $out

detailed_placement
