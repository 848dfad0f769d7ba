# ============================================================================
# common.tcl
# Settings, libraries and design loading for every stage
# ============================================================================

set flow_level  $::env(FLOW_LEVEL)
set flow_build  $::env(FLOW_BUILD)
set flow_root   $::env(FLOW_ROOT)
set flow_report $flow_build/reports

file mkdir $flow_report

source $flow_root/flow/lib/kit.tcl
source $flow_root/flow/$flow_level/setup.tcl

# Tool-specific steps live outside the flow and are sourced when named
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {step} {
  if {[info commands flow_hook_$step] ne ""} {
    flow_hook_$step
  }
}

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------

proc flow_read_libraries {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  foreach lef $::kit_macro_lefs {
    read_lef $lef
  }
  foreach block $::flow_blocks {
    read_lef $::flow_build/../$block/views/$block.lef
  }

  # Both corners, or the one named for writing timing views
  set corners {slow fast}
  if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
  }
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    set cell_libs [set ::kit_libs_$corner]
    foreach lib [concat $cell_libs $::kit_macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach block $::flow_blocks {
      read_liberty -corner $corner $::flow_build/../$block/views/${block}_$corner.lib
    }
  }
}

# Queries of the SDC that find nothing are recorded for the checks
set flow_unmatched {}
set flow_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc flow_watch_queries {} {
  foreach command $::flow_queries {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::flow_plain_@ {*}$args]
      if {[llength $found] == 0} {
        lappend ::flow_unmatched "@ $args"
      }
      return $found
    }]
  }
}

proc flow_unwatch_queries {} {
  foreach command $::flow_queries {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
}

proc flow_read_constraints {} {
  if {![info exists ::env(SPEED_GRADE)]} {
    set ::env(SPEED_GRADE) $::flow_speed_grade
  }
  flow_watch_queries
  read_sdc $::flow_root/constraints/$::flow_level.sdc
  flow_unwatch_queries
  source $::kit_rc_tcl
  set_dont_use $::kit_dont_use
  flow_hook after_constraints
}

proc flow_load_netlist {netlist} {
  flow_read_libraries
  read_verilog $netlist
  link_design $::flow_level
  flow_read_constraints
}

proc flow_load_db {db} {
  flow_read_libraries
  read_db $db
  flow_read_constraints
}

# Hold repair with the delay cells freed for its own use
proc flow_repair_hold {margin percent} {
  unset_dont_use $::kit_hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  set_dont_use $::kit_hold_cells
}

# Electrical repair with the mode ports released. The func SDC holds
# scan_en and test_mode at 0, so their nets carry no transition and their
# slew goes unrepaired, while sign-off judges those nets as switching.
proc flow_repair_design {args} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# Extraction reaches timing only through a SPEF, read once for each corner
proc flow_extract {name} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $::flow_build/$name.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $::flow_build/$name.spef
  }
}

# ----------------------------------------------------------------------------
# Saving a stage
# ----------------------------------------------------------------------------

proc flow_save {stage} {
  write_db $::flow_build/$stage.odb
  write_def $::flow_build/$stage.def
  write_verilog $::flow_build/$stage.v
}
