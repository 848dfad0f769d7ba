# ============================================================================
# endpoint_classes.tcl
# Setup endpoints under a slack bound, grouped by class
# ============================================================================

# Run by OpenROAD. CLASS_RUN is the sign-off command's output folder of a
# level, CLASS_BOUND the slack bound in ps and CLASS_REPORT the report. The
# session is that run's slow-corner timing of the func mode. Each endpoint
# takes the first class that its worst path matches.

set run_folder     $::env(CLASS_RUN)
set session_corner SS
set bound          $::env(CLASS_BOUND)
source [file join [file dirname [info script]] signoff_session.tcl]

# Classes in order of precedence
proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [get_full_name [$pin instance]]
}

proc master_of {pin} {
  set cell [cell_of $pin]
  if {$cell eq ""} { return "" }
  return [get_property [get_cells $cell] ref_name]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_cell [cell_of $start]
  set end_cell   [cell_of $end]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock   [get_property [get_property $path endpoint_clock] full_name]

  if {$start_clock ne $end_clock} { return crossing }
  if {[string match fakeram* [master_of $start]]} { return sram_read }
  if {[string match fakeram* [master_of $end]]} { return sram_write }
  if {[regexp {^u_admit\.(read_ptr|count|credits|adm_valid)} $end_cell]} { return admit_loop }
  if {$start_cell eq "" && [regexp {^(req|rsp)} $start_name]} { return request_port }
  if {$end_cell eq "" && [regexp {^(req|rsp)} $end_name]} { return response_port }
  if {($start_cell eq "" && [string match upd_* $start_name]) || [string match u_update.* $start_cell]} {
    return update_bus
  }
  if {$end_cell eq "" && [string match log_* $end_name]} { return log }
  if {[string match u_slice* $start_cell] || [string match u_slice* $end_cell]} { return slice_pin }
  if {[string match u_update_engine.* $start_cell] || [string match u_update_engine.* $end_cell]} { return engine }
  if {$start_cell eq "" || $end_cell eq ""} { return other_port }
  return other
}

# Worst path to each endpoint under the bound
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]

set classes {crossing sram_read sram_write admit_loop request_port response_port update_bus log \
  slice_pin engine other_port other}
foreach class $classes {
  set count($class) 0
  set worst($class) ""
  set example($class) ""
}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  incr count($class)
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

set out [open $::env(CLASS_REPORT) w]
puts $out [format "%s, SS, func mode, endpoints under %s ps: %d" [file tail $run_folder] $bound [llength $paths]]
puts $out [format "%-14s %9s %10s  %s" class endpoints "worst ps" "worst path"]
foreach class $classes {
  if {$count($class) == 0} continue
  puts $out [format "%-14s %9d %10.1f  %s" $class $count($class) $worst($class) $example($class)]
}
close $out
puts "ENDPOINT_CLASSES [file tail $run_folder] [llength $paths] endpoints under $bound ps"
