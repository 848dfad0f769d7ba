# ============================================================================
# clock.tcl
# Registry top clock trunk, delayed branch and register tree
# ============================================================================

set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc top_point {x y} {
  list [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
}

# Earliest and latest arrival at the top's own registers on clk, SRAMs left out
proc top_sink_span {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name] || [string match *u_macro/clk $name]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  list [lindex $arrivals 0] [lindex $arrivals end]
}

# ----------------------------------------------------------------------------
# Register tree of the top
# ----------------------------------------------------------------------------

clock_gates_to_sinks
detailed_placement

# Slices and SRAMs leave the core clock net; the slices get the trunk and
# the SRAMs hang on the register tree beside them
set slice_clocks [clock_detach [clock_macro_pins mrr_slice clk]]
set sram_clocks  [clock_detach [clock_macro_pins $kit_macros clk]]

clock_tree_synthesis \
  -buf_list             $cts_buffers \
  -root_buf             $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew             $cts_max_skew \
  -apply_ndr            none

# Each SRAM pin gets a buffer of its own beside it, fed from higher up the
# register tree. Hung bare on a tree net, the SRAM's pin and wire had
# slowed every leaf below that net by up to 50 ps.
set attached [clock_attach_buffered $sram_clocks $cts_sram_level $cts_sram_buffer clk]

# ----------------------------------------------------------------------------
# Trunk along the south strip
# ----------------------------------------------------------------------------

# The port net keeps one load, the trunk root beside the pin. The root
# feeds a driver under each slice's clock pin and the branch north.
set port_net  [$block findNet clk]
set port_pin  [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$port_pin getBBox]
set pin_x     [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set core_lly  [um [[$block getCoreArea] yMin]]
set strip_y   [expr {$core_lly + $fp_south_strip / 2}]

set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads $iterm
}

set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] clk_trunk_root]
$root setLocation {*}[top_point $pin_x $strip_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$root findITerm Y] connect $trunk_net

# Branch to the register tree, north through the channel beside the pin
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] clk_branch_root]
$branch setLocation {*}[top_point $pin_x [expr {$core_lly + $fp_south_strip + 2}]]
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $trunk_net
set branch_net [odb::dbNet_create $block clk_branch]
$branch_net setSigType CLOCK
[$branch findITerm Y] connect $branch_net
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $branch_net
}

# The slices' own trunk, whose chain delays the slices alone
set slices_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] clk_slices_root]
$slices_root setLocation {*}[top_point $pin_x $strip_y]
$slices_root setPlacementStatus PLACED
[$slices_root findITerm A] connect $trunk_net
set slices_net [odb::dbNet_create $block clk_slices]
$slices_net setSigType CLOCK
[$slices_root findITerm Y] connect $slices_net

# A driver under the middle of each slice's south edge
set slice_drivers {}
foreach pair $slice_clocks {
  lassign $pair iterm old_net
  set slice [[$iterm getInst] getName]
  lassign [clock_pin_point $iterm] px py
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] clk_trunk_$slice]
  $driver setLocation {*}[top_point [expr {double($px) / $dbu}] $strip_y]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $slices_net
  set net [odb::dbNet_create $block clk_$slice]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
  lappend slice_drivers [list $slice $net [expr {double($px) / $dbu}]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Delays into the insertion window
# ----------------------------------------------------------------------------

# Each slice clock pin is delayed to its aim. A chain on the slices' trunk
# takes the delay that all slices need, and each slice's own chain the
# rest. The window is checked without derates, so the tree is measured
# without them too.
set ::clock_tree_built 1
flow_read_constraints
unset_timing_derate
estimate_parasitics -placement

set slice_target $cts_slice_pin_aim
set latest_name [lindex [lsort -real -index 1 [lmap entry $slice_drivers { list [lindex $entry 0] [clock_pin_arrival [lindex $entry 0]/clk] }]] end 0]

set common [clock_delay_to clk_slices_root/A $latest_name/clk $slice_target $cts_delay_buffer]

set chains [list [list common $common]]
foreach entry $slice_drivers {
  lassign $entry slice net x
  set added [clock_delay_to clk_trunk_$slice/A $slice/clk [expr {$slice_target - $cts_trim_range}] \
    $cts_delay_buffer]
  lappend chains [list $slice $added]
}

# A chain moves a pin in steps of a whole buffer and stops short of the
# target, and each slice's driver then takes the size that brings its pin
# nearest the target. A weaker driver can only make the pin later.
foreach entry $slice_drivers {
  set slice [lindex $entry 0]
  clock_trim [$block findInst clk_trunk_$slice] $cts_trim_buffers $slice/clk $slice_target
}

# The branch takes the middle of the top's own registers and SRAMs to its
# aim
estimate_parasitics -placement
set tree_root [lindex $tree_loads 0]
set root_name [[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]
lassign [top_sink_span] earliest latest
set tree_depth [expr {($earliest + $latest) / 2 - [clock_pin_arrival $root_name]}]
set added [clock_delay_to clk_branch_root/A $root_name [expr {$cts_branch_aim - $tree_depth}] \
  $cts_delay_buffer]
lappend chains [list branch $added]

# The branch root takes the size that brings the middle nearest the aim
set branch_driver [$block findInst clk_branch_root]
set best ""
set best_gap ""
foreach cell $cts_trim_buffers {
  $branch_driver swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  lassign [top_sink_span] earliest latest
  set gap [expr {abs(($earliest + $latest) / 2 - $cts_branch_aim)}]
  if {$best_gap eq "" || $gap < $best_gap} {
    set best $cell
    set best_gap $gap
  }
}
$branch_driver swapMaster [[ord::get_db] findMaster $best]

# Each SRAM's buffer takes the size that brings its pin nearest a fixed
# lead on the middle of the top's registers
estimate_parasitics -placement
lassign [top_sink_span] earliest latest
set sram_target [expr {($earliest + $latest) / 2 - $cts_sram_lead}]
set sram_sizes {}
foreach line $attached {
  lassign $line sram feed buffer
  set cell [clock_trim [$block findInst $buffer] $cts_trim_buffers $sram/clk $sram_target]
  lappend sram_sizes [list $sram/clk $cell [clock_pin_arrival $sram/clk]]
}

detailed_placement

# Trunk and delay cells stay as built through the repairs
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|branch|slices|delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set out [open $flow_report/cts_trunk.rpt w]
puts $out [format "%-28s %8.1f ps" "slice pin target" $slice_target]
puts $out [format "%-28s %8.1f ps" "register tree depth" $tree_depth]
foreach chain $chains {
  puts $out [format "%-28s %8d delay buffers" {*}$chain]
}
foreach entry $slice_drivers {
  puts $out [format "%-28s %8.1f ps" "[lindex $entry 0]/clk" [clock_pin_arrival [lindex $entry 0]/clk]]
}
lassign [top_sink_span] earliest latest
puts $out [format "%-28s %8.1f ps" "top registers, earliest" $earliest]
puts $out [format "%-28s %8.1f ps" "top registers, latest" $latest]
foreach line $sram_sizes {
  puts $out [format "%-28s %-22s %8.1f ps" {*}$line]
}
puts $out "arrivals without derates, slow corner"
close $out
