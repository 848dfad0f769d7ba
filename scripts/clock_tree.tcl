# ============================================================================
# clock_tree.tcl
# Core clock insertion delay and skew over the whole die
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set window_low   490.0
set window_high  590.0
set skew_limit   100.0
set leaf_limit   150

if {$failures} {
  puts "CLOCK_TREE FAIL $check_case, design not loaded"
  exit 1
}

info_line parasitics $source_text

# Insertion delay is a nominal figure, so the OCV derates of the SDC are
# taken off and every clock is propagated, with or without a tree
unset_timing_derate
set_propagated_clock [all_clocks]
info_line corner "$check_case, mode func, derates off, clocks propagated"

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

proc owner {pin_name} {
  if {[regexp {^(u_slice[0-3])/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

report_worst_slack -max > /dev/null

set core  [get_clocks clk]
set sinks {}
set other 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks { get_name $clock }] clk] < 0} {
    incr other
    continue
  }
  lappend sinks $pin
}

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------

# Before a tree is built a single net drives thousands of clock pins, so
# the largest leaf net tells whether each level has its tree
set leaves {}
foreach pin $sinks {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr leaves $net
}
set largest {}
dict for {net count} $leaves {
  set level [expr {[owner $net] eq "top" ? "mrr_top" : "mrr_slice"}]
  if {![dict exists $largest $level] || $count > [lindex [dict get $largest $level] 1]} {
    dict set largest $level [list $net $count]
  }
}
set no_tree {}
foreach level {mrr_top mrr_slice} {
  lassign [dict get $largest $level] net count
  set built [expr {$count <= $leaf_limit}]
  if {!$built} {
    lappend no_tree $level
  }
  result tree_$level $built \
    "[dict get $stages $level], largest leaf net $net drives $count clock pins (at most $leaf_limit with a tree)"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Each pin's early and late arrival, so that the skew is the spread that
# the timer's own latency report gives
set arrivals {}
foreach pin $sinks {
  lappend arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
lassign [lindex [lsort -real -index 0 $arrivals] 0] earliest - earliest_pin
lassign [lindex [lsort -real -index 1 $arrivals] end] - latest latest_pin
set skew [expr {$latest - $earliest}]

# Spread of each part of the die, for the balance of the top's branch
foreach group {top u_slice0 u_slice1 u_slice2 u_slice3} {
  set low ""
  set high ""
  set count 0
  foreach triple $arrivals {
    lassign $triple early late name
    if {[owner $name] ne $group} {
      continue
    }
    incr count
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$count == 0} {
    continue
  }
  set text [format "%d pins, %.1f to %.1f ps" $count $low $high]
  if {$group ne "top"} {
    set entry_pin [get_pins $group/clk]
    set early [expr {$low - [get_property $entry_pin arrival_min_rise]}]
    set late  [expr {$high - [get_property $entry_pin arrival_max_rise]}]
    append text [format ", %.1f to %.1f ps from its clk pin" $early $late]
  }
  info_line insertion_$group $text
}
info_line other_clocks "$other clock pins on reg_clk alone, not counted"

set outside 0
foreach triple $arrivals {
  lassign $triple early late
  if {$early < $window_low || $late > $window_high} {
    incr outside
  }
}
set span [format "%.1f ps at %s to %.1f ps at %s" $earliest $earliest_pin $latest $latest_pin]
if {$corner eq "slow"} {
  result insertion_window [expr {$outside == 0}] \
    "[llength $sinks] pins, $outside outside $window_low to $window_high ps, $span"
} else {
  info_line insertion "[llength $sinks] pins, $span"
}
result skew [expr {$skew <= $skew_limit}] [format "%.1f ps over %d pins, limit %.0f" $skew [llength $sinks] $skew_limit]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures [format "%s insertion %.1f to %.1f ps skew %.1f ps" $check_case $earliest $latest $skew]
if {[llength $no_tree]} {
  append figures ", no clock tree in [join $no_tree {, }]"
}
if {$failures} {
  puts "CLOCK_TREE FAIL $failures, $figures"
  exit 1
}
puts "CLOCK_TREE PASS $figures"
exit 0
