# ============================================================================
# signoff_session.tcl
# Loads a level as one sign-off timing session read it
# ============================================================================

# Sourced by OpenROAD with run_folder set to the sign-off command's output
# folder of a level and session_corner to a corner folder (SS or FF). The
# session reads the same libraries, layout, parasitics, variables and
# constraints as that corner's timing of the func mode, and its derates.

set session_folder [file join $run_folder timing func $session_corner]
if {![file exists $session_folder/sta.tcl]} {
  puts "SESSION FAIL no $session_folder/sta.tcl"
  exit 1
}

set script [open $session_folder/sta.tcl]
set text [read $script]
close $script
foreach name {libs odb spef sdc vars} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    puts "SESSION FAIL no $name in $session_folder/sta.tcl"
    exit 1
  }
  set session_inputs($name) [eval list [string map {{[list } {} {]} {}} $value]]
}

foreach lib $session_inputs(libs) {
  read_liberty $lib
}
read_db [lindex $session_inputs(odb) 0]
set spef [lindex $session_inputs(spef) 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The grade, corner and mode as Tcl and environment variables
foreach {name value} $session_inputs(vars) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc $session_inputs(sdc) {
  read_sdc $sdc
}

# Derates that the sign-off added, as its effective SDC lists them
set effective [open $session_folder/effective.sdc]
foreach line [split [read $effective] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $effective
