# ============================================================================
# checks.tcl
# Constraint, macro and supply checks after placement
# ============================================================================

# Returns the number of failed checks and writes each to the report
proc flow_checks {report legal} {
  set out [open $report w]
  set failures 0

  # Constraints: every endpoint timed, every clock pin clocked
  # Once the clocks are propagated, inputs that drive nothing (address bits
  # below the page) are listed as unconstrained endpoints; they are dropped
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set kept {}
  foreach line [split $text "\n"] {
    set bterm [[ord::get_db_block] findBTerm [string trim $line]]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
      continue
    }
    if {[regexp {unconstrained endpoints} $line]} {
      continue
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  puts $out "check_setup"
  puts $out $text
  if {[string trim $text] ne ""} {
    incr failures
  }

  # Constraints that matched no object
  set unmatched $::flow_unmatched
  puts $out "constraints matching nothing: [llength $unmatched]"
  foreach line $unmatched {
    puts $out "  $line"
  }
  if {[llength $unmatched]} {
    incr failures
  }

  # Macros inside the core, on the grid and apart
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      puts $out "macro [$inst getName] not placed"
      incr failures
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts $out "macro [$inst getName] outside the core"
      incr failures
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts $out "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr failures
      }
    }
  }
  puts $out "macros checked: [llength $macros]"

  # Supplies: every supply pin on its net
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $out "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr failures
      }
    }
  }
  # Placement legality and the grid down to the cell rails, once the cells
  # stand in rows
  if {$legal} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} {
        puts $out "grid $net: $message"
        incr failures
      } else {
        puts $out "grid $net: connected"
      }
    }
    if {[catch {check_placement -verbose} message]} {
      puts $out "placement: $message"
      incr failures
    } else {
      puts $out "placement: legal"
    }
  }

  puts $out "failed checks: $failures"
  close $out
  return $failures
}
