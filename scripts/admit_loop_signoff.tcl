# ============================================================================
# admit_loop_signoff.tcl
# Admit loop slack on a slice as the sign-off timed it
# ============================================================================

# Run by OpenROAD. ADMIT_RUN is the sign-off command's output folder of a
# slice run, at either grade. The session is that run's slow-corner timing
# of the func mode, and reports the paths into the registers that
# admission updates.

set run_folder     $::env(ADMIT_RUN)
set session_corner SS
set run            $run_folder
set report         $::env(ADMIT_REPORT)
source [file join [file dirname [info script]] signoff_session.tcl]

# Loop endpoints
set loop_cells [get_cells {u_admit.read_ptr* u_admit.count* u_admit.credits* u_admit.adm_valid*}]
set endpoints  [get_pins -of_objects $loop_cells -filter "direction == input && name == D"]
if {[llength $endpoints] == 0} {
  puts "ADMIT_LOOP FAIL no loop endpoints in [lindex $session_inputs(odb) 0]"
  exit 1
}

set out [open $report w]
puts $out "admit loop, [file tail $run], SS, func mode, sign-off parasitics and constraints"
close $out
report_checks -to $endpoints -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end \
  -digits 1 >> $report
report_checks -to $endpoints -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 >> $report

# Slack in the libraries' unit, ps
set path [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
puts [format "ADMIT_LOOP %s worst %.1f ps, %s -> %s" [file tail $run] [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Clock arrival at the control flop that the atomic quiesce change adds
set control [get_cells -quiet {u_update.atomic_quiesce*}]
if {[llength $control] > 0} {
  set clock_pin [get_pins -of_objects $control -filter "name == CLK"]
  puts [format "ADMIT_LOOP %s control flop %s clock arrival %.1f ps" [file tail $run] \
    [get_full_name $control] [get_property $clock_pin arrival_max_rise]]
}
