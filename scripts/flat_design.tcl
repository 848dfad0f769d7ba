# ============================================================================
# flat_design.tcl
# Top and slice netlists linked flat at one corner and grade
# ============================================================================

set root   [file normalize [file dirname [info script]]/..]
set corner $::env(CHECK_CORNER)
set folders [dict create mrr_top $::env(CHECK_TOP) mrr_slice $::env(CHECK_SLICE)]

# Every flavour, so that a netlist with SLVT cells links
if {![info exists ::env(FLOW_VT)]} {
  set ::env(FLOW_VT) {R L SL}
}
source $root/flow/lib/kit.tcl

set failures 0

proc result {name ok text} {
  puts [format "%-6s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc info_line {name text} {
  puts [format "%-6s %-26s %s" info $name $text]
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The SDC falls back to 1.0625 GHz when no grade is set, so a missing or
# unknown CHECK_GRADE fails here instead
set check_grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
if {$check_grade in {1.0625 1.25}} {
  set check_case "$check_grade GHz $corner"
} else {
  result grade 0 "CHECK_GRADE \"$check_grade\" names neither 1.0625 nor 1.25"
  set check_case "$corner, no grade"
}

# ----------------------------------------------------------------------------
# Stage of each level
# ----------------------------------------------------------------------------

# The final database once it exists, else the placed one, unless a stage
# is named
proc level_stage {folder} {
  if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    return $::env(CHECK_STAGE)
  }
  if {[file exists $folder/final.v] && [file exists $folder/final.def]} {
    return final
  }
  return 3_place
}

# Extracted parasitics of the final layout, by the names the layout flow
# may give them
proc level_spef {folder stage corner} {
  foreach name [list $stage.$corner.spef ${stage}_$corner.spef parasitics/$corner.spef $stage.spef] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  return ""
}

set stages {}
set parasitics {}
set estimated {}
dict for {level folder} $folders {
  set stage [level_stage $folder]
  dict set stages $level $stage
  if {![file exists $folder/$stage.v]} {
    result netlist_$level 0 "$folder/$stage.v missing"
    continue
  }
  set spef [level_spef $folder $stage $corner]
  if {$spef eq "" && $stage ne "final"} {
    set spef $::env(CHECK_ESTIMATE)/${level}_$stage.spef
    lappend estimated $level
  }
  if {$spef eq "" || ![file exists $spef]} {
    result parasitics_$level 0 "no parasitics for $folder/$stage at $corner"
    continue
  }
  dict set parasitics $level $spef
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set kit_libs_$corner] $kit_macro_libs] {
  read_liberty $lib
}

# The slice is read as its netlist, not its abstract, so that the four
# copies are timed through
if {$failures == 0} {
  read_verilog [dict get $folders mrr_slice]/[dict get $stages mrr_slice].v
  read_verilog [dict get $folders mrr_top]/[dict get $stages mrr_top].v
  link_design -hier mrr_top

  set ::clock_tree_built [expr {[dict get $stages mrr_top] ni {1_floorplan 2_gpl 3_place}}]
  set ::SIGNOFF_MODE func
  set ::SPEED_GRADE $check_grade
  set ::env(SPEED_GRADE) $check_grade
  if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
  } else {
    read_sdc $root/constraints/mrr_top.sdc
  }

  # The top's own wires, then each copy's
  read_spef [dict get $parasitics mrr_top]
  foreach index {0 1 2 3} {
    read_spef -path u_slice$index [dict get $parasitics mrr_slice]
  }
}

set source_text [join [lmap level {mrr_top mrr_slice} {
  string cat "$level [dict get $stages $level] " \
    [expr {$level in $estimated ? "placement estimate" : "extracted"}]
}] ", "]
