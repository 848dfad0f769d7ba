# ============================================================================
# flat_timing.tcl
# Setup and hold across the slice boundaries, flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst path of one kind, optionally through some pins, as slack, start and
# end; an empty list when none is constrained
proc worst_path {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [$path_end startpoint]]
      set worst [list $slack $start [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

proc path_text {worst} {
  lassign $worst slack start end
  return "[ps $slack] ps, $start -> $end"
}

if {$failures} {
  puts "FLAT_TIMING FAIL $check_case, design not loaded"
  exit 1
}

info_line parasitics $source_text
info_line corner "$check_case, mode func, clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no tree yet"}]"

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set setup [worst_path max]
set hold  [worst_path min]
foreach {name worst} [list setup $setup hold $hold] {
  if {$worst eq ""} {
    result $name 0 "no constrained path"
  } else {
    result $name [expr {[lindex $worst 0] >= 0}] [path_text $worst]
  }
}

# ----------------------------------------------------------------------------
# Slice boundaries
# ----------------------------------------------------------------------------

# Data pins only: the clock pin carries no data path of its own
foreach index {0 1 2 3} {
  set instance u_slice$index
  set pins [get_pins -quiet $instance/* -filter "name != clk"]
  if {[llength $pins] == 0} {
    result boundary_$instance 0 "no pins of $instance"
    continue
  }
  foreach {name delay} {setup max hold min} {
    set worst [worst_path $delay -through $pins]
    if {$worst eq ""} {
      result ${name}_$instance 0 "no constrained path through [llength $pins] pins"
    } else {
      result ${name}_$instance [expr {[lindex $worst 0] >= 0}] [path_text $worst]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures "$check_case setup [ps [lindex $setup 0]] ps hold [ps [lindex $hold 0]] ps"
if {[llength $estimated]} {
  append figures ", placement estimates"
}
if {$failures} {
  puts "FLAT_TIMING FAIL $failures, $figures"
  exit 1
}
puts "FLAT_TIMING PASS $figures"
exit 0
